# ============================================================================
# metal_gaps.drc  Gaps under the minimum spacing on M1 to M3, at any edge
# ============================================================================
# The ASAP7 design rule manual's spacing rules for M1, M2 and M3 (Mx.S.1 to
# Mx.S.5) step with the lengths of the two facing edges, and none of them
# allows a gap under 18 nm. The flow's KLayout deck drops every M*.S.1
# marker that touches an edge of 36 nm or less, and every M*.S.2 marker that
# touches a longer one, so a gap under 18 nm between a short edge and a long
# one is reported by neither. This deck reports every gap under 18 nm on
# these layers, by euclidian distance, whatever the edges' lengths.
#
# Run inside sign-off (its [decks] own list gives $input, $top_cell and
# $report), or alone:
#   klayout -b -r scripts/metal_gaps.drc -rd input=GDS -rd top_cell=TOP -rd report=FILE.lyrdb
# Layers are the flow's GDS map (M1 19/0, M2 20/0, M3 30/0).

source($input, $top_cell)
report("Metal gaps under the minimum spacing, at any edge", $report)

deep
threads(4)

{ "M1" => [19, 0], "M2" => [20, 0], "M3" => [30, 0] }.each do |name, (layer, datatype)|
  metal = input(layer, datatype)
  metal.space(18.nm, euclidian).output("#{name}.S.floor",
    "#{name}: two #{name} edges closer than 18 nm, the least spacing of #{name}.S.1 to #{name}.S.5")
end
