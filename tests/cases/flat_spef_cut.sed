# Bad input of the flat timing check: the partition's parasitics without the nets whose name-map index ends in 5
/^\*D_NET \*[0-9]*5 /,/^\*END/d
