# abstract options
# the layout tool keeps the real shapes within 0.5 um of the boundary and closes the rest of
# each layer, so the top's router sees the pins on the partition's edges and the ends of its
# straps, which stand 23 nm past the boundary, and can reach the pins without touching them.
set lef_options {-edge_detail 0.5}
