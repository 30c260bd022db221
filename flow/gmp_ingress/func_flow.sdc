# ==============================================================================
# func_flow.sdc  Mode func for the top's flow on partition views
# ==============================================================================

source constraints/gmp_ingress/func.sdc

# ------------------------------------------------------------------------------
# Line ports
# ------------------------------------------------------------------------------
# No register of lclk<p> lies outside the partitions, so at_mean_arrival finds
# none on the views and the line ports count from the clock port. Sign-off
# reads the layout flat and counts them from the mean arrival at the
# partition's lclk flops, against which the partition's own flow already
# closed hold at its line pins, and the top's port wire only adds to that
# margin. Hold on these ports is therefore left to the partition here. With
# the ports counted from the clock port, hold repair strung delay cells from
# the west pins around the partition column and broke setup by 650 ps, and
# with the fast corner's mean latency added it still chased 100 ps at SS.
set_false_path -hold -from [get_ports {line0_* line1_* line2_* line3_* line4_* line5_* line6_* line7_*}]
