# Bad input of the flat timing check: the top's constraints with every input held 20 ps longer than the top's sign-off held it
/set_input_delay/s/-min 0 /-min 20 /
