# ECO settings

# placement of new cells
set eco_place_rounds 8
set eco_place_fanout 24
