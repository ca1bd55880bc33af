s/^module nbr_motion (/module nbr_motion_mutant (/
s/^          if (!blocked) begin$/          if (1'b1) begin/
