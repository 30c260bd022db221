# ==============================================================================
# func_flow.sdc  Mode func for the top's flow on partition views
# ==============================================================================

source constraints/gmp_ingress/func.sdc

# ------------------------------------------------------------------------------
# Line ports
# ------------------------------------------------------------------------------
# No register of lclk<p> lies outside the partitions, and at_mean_arrival
# leaves the partitions out as macros, so the line ports count from the clock
# port while each partition's view holds its line pins against its own tree.
# The partition's flow closes hold at those pins against its mean lclk
# arrival, which the top's port wire only adds to, and flat timing of the
# whole block checks the ports against the partitions' flops. Hold on these
# ports is therefore left to the partition here. Counted from the clock port,
# hold repair strung delay cells from the west pins around the partition
# column and broke setup by 650 ps, and with the fast corner's mean latency
# added it still chased 100 ps at SS.
set_false_path -hold -from [get_ports {line0_* line1_* line2_* line3_* line4_* line5_* line6_* line7_*}]
