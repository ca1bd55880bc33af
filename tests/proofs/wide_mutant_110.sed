s/^module search_ctrl #(/module search_ctrl_mutant #(/
/^      result_plain_cost <= block_plain_cost;$/d
/^    if (compare && last_step) begin$/i\
    if (!(compare \&\& last_step)) begin\
      result_plain_cost <= block_plain_cost;\
    end
