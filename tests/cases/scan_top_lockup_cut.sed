# Bad input of the top's scan shift check: the lockup latch in front of u_panel2 on chain 3
# takes a constant 0 in place of the chain, which cuts chain 3 between u_panel1 and u_panel2.
/^ *DLLx1_ASAP7_75t_[LRS]* scan_lockup_3_u_panel2 (/,/;/s/\.D([^)]*)/.D(1'b0)/
