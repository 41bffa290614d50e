# Bad input of the top floorplan check: the first routed signal net of a routed dpa_top DEF gets
# an M7 wire on the westmost track, which the reservation keeps free.
/^NETS /,/^END NETS/{
  /^ *+ ROUTED /{
    x
    /./{x;b}
    s/^/done/
    x
    a\      NEW M7 ( 16 1080 ) ( * 10000 )
  }
}
