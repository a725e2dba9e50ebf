locked_last_reset_1  locked_last_q is 1 only up to the first edge after a reset, and the frame timer's lock, reset by the same rst_n, is still low there, so the set term is the same
