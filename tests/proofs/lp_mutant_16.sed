s/^module nbr_motion (/module nbr_motion_mutant (/
/^            read_phase <= 1'b0;$/d
/^          if (!blocked) begin$/i\
          if (!1'b0) begin\
            read_phase <= 1'b0;\
          end
