// Victim choice among the ways of one set
//
// The compare stage sorts the ways into key classes (class 0 holds the invalid ways, class k the valid ways that
// expect k - 1 more hits, and pending or parity-failed ways are in none) and registers which class is the lowest one
// with a member, so the minimum over the sixteen keys is already known here. The ways of that class are tied, and
// the first of them at or after the start position wins, counting upward and wrapping past way 15.

module victim_select
  import llc_pkg::*;
#(
  parameter int KEYS = 9
) (
  input  logic [KEYS-1:0][WAYS-1:0] key_ways,
  input  logic [KEYS-1:0]           least,
  input  logic [WAY_BITS-1:0]       start,
  output logic [WAYS-1:0]           victim,
  output logic [WAY_BITS-1:0]       victim_way
);

  logic [WAYS-1:0] tied;
  logic [WAYS-1:0] at_or_after;
  logic [WAYS-1:0] upper;
  logic [WAYS-1:0] first_upper;
  logic [WAYS-1:0] first_tied;
  logic            wrap;

  // ways of the least key
  always_comb begin
    tied = '0;
    for (int k = 0; k < KEYS; k++) begin
      tied = tied | (key_ways[k] & {WAYS{least[k]}});
    end
  end

  // first tied way from the start position, wrapping
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      at_or_after[w] = WAY_BITS'(w) >= start;
    end
  end

  assign upper = tied & at_or_after;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      first_upper[w] = upper[w] & ~|(upper & ((WAYS'(1) << w) - WAYS'(1)));
      first_tied[w] = tied[w] & ~|(tied & ((WAYS'(1) << w) - WAYS'(1)));
    end
  end

  assign wrap = ~|upper;
  assign victim = wrap ? first_tied : first_upper;

  // way number
  always_comb begin
    victim_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_way = victim_way | (WAY_BITS'(w) & {WAY_BITS{victim[w]}});
    end
  end

endmodule
