"""Copy a timing model of llc_tag with the setup or hold arc of one input moved by some ps."""

import re
import sys

source, target, pin, kind, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
text = open(source).read()

# the pin's group of that kind, up to the next timing group or pin
start = text.index('pin("%s")' % pin)
group = text.index("timing_type : %s_rising;" % kind, start)
next_pin = text.find("pin(", start + 1)
if 0 < next_pin < group:
    sys.exit("no %s arc on %s" % (kind, pin))
end = min(index for index in (text.find("timing()", group), text.find("pin(", group), len(text)) if index > 0)

# both the rise and the fall constraint
arc = re.sub(r'values\("([-0-9.]+)"\)', lambda match: 'values("%.5f")' % (float(match.group(1)) + shift),
             text[group:end])
if arc == text[group:end]:
    sys.exit("no constraint values in the %s arc of %s" % (kind, pin))
open(target, "w").write(text[:group] + arc + text[end:])
