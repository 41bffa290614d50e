# Bad input of the power breakdown: one hold buffer of the DEF gets a master that no LEF defines
s/^\(    - hold3231 BUFx2_ASAP7_75t_\)R /\1XR /
