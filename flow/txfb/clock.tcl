# clock tree settings, read by the tree stage once it exists
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# the kit's fanout limit of 8 binds the tree as well
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
