s/^module nbr_pred (/module nbr_pred_mutant (/
s/^    end else if (patch_push \&\& !patch_main_valid) begin$/    end else if (1'b1 \&\& !patch_main_valid) begin/
