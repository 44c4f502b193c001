# Cells kept out of every repair

# Stages that the stock flow leaves without the list, the floorplan's first
# repair and the hooks, would otherwise trade LVT flops for RVT ones
set_dont_use $::env(DONT_USE_CELLS)
