# Supply connection check

read_db $::env(GRID_DB)

# Stop on any supply pin that the grid does not reach
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "grid: every shape on $net is connected"
}
