# Floorplan DEF for the target check

write_def $::env(FLOORPLAN_OUT_DEF)
