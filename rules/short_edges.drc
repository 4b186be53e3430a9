# Spacing at short edges on M1 to M3
#
# ASAP7's design rule manual (section 3.12, table "M1-M3 design rules") sets
# the spacing of M1, M2 and M3 by the lengths of the two facing edges: a
# wire's end (tip) needs more room than its side. The flow's deck, which
# sign-off runs, applies M1.S.2 to M1.S.5 only to polygons that have no edge
# over 36 nm, and drops every M1.S.1 marker that touches an edge of 36 nm or
# less, so a wire's end that faces another wire, or sides that meet near a
# wire's end, go unchecked (tests/short_edges_selftest.py draws such cases).
# This script measures each facing pair of edges by the lengths of the two
# edges themselves:
#
#   Mx.S.1  both edges over 36 nm                 18 nm
#   Mx.S.2  one edge 36 nm or less, one over 36   25 nm
#   Mx.S.3  both edges from 24 to 36 nm           27 nm
#   Mx.S.4  both edges under 24 nm                31 nm
#   Mx.S.5  one from 24 to 36 nm, one under 24    31 nm
#
# Distances are measured square to the edges, over their common run
# (projection), between edges whose outer sides face each other, within a
# polygon too. Corner-to-corner spacing (Mx.S.6) is left to the flow's deck.
# M8 and M9 are not measured here: the deck's M8.S.3 to S.8 and M9.S.3 to
# S.8 already hold a short edge to 46 nm or more.
#
# Run by sign-off as an own deck ([decks] own): source($input, $top_cell),
# report to $report; items own/short_edges/RULE. Stand-alone:
#   klayout -b -r rules/short_edges.drc -rd input=X.gds -rd top_cell=TOP -rd report=X.lyrdb

source($input, $top_cell)
report("Spacing at short edges", $report)
deep
threads((($threads || "4").to_i))


def gaps(layer, name, rules)
  edges = layer.edges
  rules.each do |rule, first, second, limit, text|
    pairs = first.equal?(second) ? edges_of(edges, first).space(limit, projection) :
      edges_of(edges, first).separation(edges_of(edges, second), limit, projection)
    pairs.output("#{name}.#{rule}", "#{name}.#{rule} : #{text} : #{(limit * 1000).round} nm")
  end
end

# Edge classes by length (um): [min, max) as with_length takes them
def edges_of(edges, range)
  edges.with_length(range[0], range[1])
end

tip = [nil, 0.036 + dbu]            # 36 nm or less
side = [0.036 + dbu, nil]           # over 36 nm
mid = [0.024, 0.036 + dbu]          # 24 to 36 nm
tiny = [nil, 0.024]                 # under 24 nm
low_rules = [
  ["S.1", side, side, 0.018, "side-to-side spacing, both edges over 36 nm"],
  ["S.2", tip, side, 0.025, "tip-to-side spacing, one edge 36 nm or less and the other over 36 nm"],
  ["S.3", mid, mid, 0.027, "tip-to-tip spacing, both edges from 24 to 36 nm"],
  ["S.4", tiny, tiny, 0.031, "tip-to-tip spacing, both edges under 24 nm"],
  ["S.5", mid, tiny, 0.031, "tip-to-tip spacing, one edge from 24 to 36 nm and the other under 24 nm"],
]
[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  gaps(input(number, 0), name, low_rules)
end
