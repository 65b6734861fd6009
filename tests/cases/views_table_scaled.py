"""Copy a timing model of llc_tag with the clock-to-output tables of one output scaled by a factor."""

import re
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

# the rising_edge group of the pin, up to the next pin
start = text.index('pin("%s")' % pin)
end = text.find("pin(", start + 1)
end = len(text) if end < 0 else end
group = text.index("timing_type : rising_edge;", start)
if group > end:
    sys.exit("no clock-to-output arc on %s" % pin)


def scale(match):
    values = [float(value) * factor for value in match.group(2).split(",")]
    return match.group(1) + ",".join("%.5f" % value for value in values) + '")'


# cell_rise and cell_fall only, not the transition tables
arc = re.sub(r'(cell_(?:rise|fall)\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]+)"\)', scale,
             text[group:end])
if arc == text[group:end]:
    sys.exit("no delay tables in the clock-to-output arc of %s" % pin)
open(target, "w").write(text[:group] + arc + text[end:])
