# ECO settings

# placement of new cells
set eco_place_rounds 8
set eco_place_fanout 24

# metal-only change: farthest chain neighbour of a used spare flop, um
set eco_chain_reach 20
