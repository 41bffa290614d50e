# Bad input of the SLVT share check: every RVT cell of a netlist becomes SLVT
s/_ASAP7_75t_R /_ASAP7_75t_SL /
