# Bad input of the hold cell pin access test: an M2 obstruction over hold_HB1xp67_R_0, across
# the V1 landings of both its pins
set blocked [[ord::get_db_block] findInst hold_HB1xp67_R_0]
set box [$blocked getBBox]
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M2] \
  [$box xMin] [$box yMin] [$box xMax] [$box yMax]
