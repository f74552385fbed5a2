# laypnr's own options for the hand-off views

# Write the block's abstract closed inside, with its shapes kept within 2 um of the edges
# In full the abstract lists half a million well shapes (24 MB). With -bloat_occupied_layers one
# obstruction a layer covers the whole outline, the edge pins too.
set abstract_options {-edge_detail 2}
