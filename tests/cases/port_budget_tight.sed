# Bad input of the port budget check: the partition's budget outside each port is cut from 55%
# to 15% of the period (135.6 ps in func), below what the top takes.
s/^set budget \[expr {0\.55 \* \$period}\]$/set budget [expr {0.15 * $period}]/
