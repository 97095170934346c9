# The tag decoder's corrected flag without its all-ones syndrome term, as sign-off's mutant 103 at
# rob_bank has it, so that three flips with syndrome 11111 are reported corrected as well
s/^\(  assign corrected = codeword_parity\) & ~(&syndrome);$/\1 \& 1'b1;/
