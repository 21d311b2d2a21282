# TAG_MISMATCH loses its reset, so it keeps the value that it starts with
/mismatch_q <= 1'b0;/d
