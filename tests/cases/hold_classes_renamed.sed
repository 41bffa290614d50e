# every hold buffer of the layout renamed, so that none is found
s/\bhold\([0-9]\)/hbuf\1/g
