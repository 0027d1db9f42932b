s/^\( *\)last_error <= error;$/\1last_error <= error;\n\1end else if (begin_loop) begin\n\1    last_error <= '0;/
