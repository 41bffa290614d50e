# Bad input of the hold buffer count: every inverter of a final DEF becomes the kit's hold cell
# HB1xp67 of the same flavour, under its own name
/^COMPONENTS /,/^END COMPONENTS/s/^\(  *- [^ ][^ ]* \)INV[A-Za-z0-9]*_ASAP7_75t_/\1HB1xp67_ASAP7_75t_/
