s/^module nbr_motion (/module nbr_motion_mutant (/
s/^    if (read_now \&\& !read_phase \&\& block_left_avail) begin$/    if (read_now \&\& read_phase \&\& block_left_avail) begin/
