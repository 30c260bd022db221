==============================
gmp_ingress, first placed run
==============================

The top was synthesized with gmp_port as a black box and placed with the
partition's real outline (197.4 x 56.16 um from the partition's power-grid
database). The partition's Liberty from its clock-tree stage gave a
clock-to-output of about 770 ps on the word interface at SS, which left
placement repair at -481 ps, so this run used the partition's real LEF with
an earlier development timing view. Its figures are therefore estimates
until the partition's final views exist.

1 Floorplan
===========

The die is 277.3 x 483.8 um (1.74 times as tall as wide, against the planned
1.6). The eight partitions stack on the west edge with 4 um channels; each
port's bank A (mirrored), stamp RAM and bank B lie east of it at the same
height, and a 5.4 um output strip runs along the east edge. Utilization east
of the partition column is 51.9% at the floorplan (target 52%).

2 Results
=========

The table below lists the stages (slack in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Std cells
     - Setup SS
     - Hold TT
     - Hold FF
   * - 3_place (ideal clocks)
     - 40,702
     - +9.9
     - +14.9
     - -6.4
   * - 4_1_cts
     - 44,157
     - -552.6
     - -454
     - -347
   * - 4_2_cts_repair
     - 47,910
     - -434.8
     - +15.9
     - +6.6

At 4_2 the partitions' line and APB pins were left out of hold repair. With
them counted, hold is -645 ps (SS), -454 ps (TT) and -347 ps (FF). The
partition's view asks for a hold time on its line inputs equal to its
internal lclk latency (200 to 330 ps at FF), while at the top lclk<p> reaches
no register, so the line input budget counts from the ideal edge. No repair
at the top can meet that without breaking the 370 ps setup budget of those
inputs; the two levels' budgets must be settled together.

The clock tree put the partitions' cclk flops within 27 ps (SS) of the
top's, and clocked the SRAMs 59 to 93 ps (FF) ahead of their launching
registers. Hold buffers were 3,720 cells (380 um2, 4.4% of the top's cell
area).

3 Not run
=========

Global and detailed routing, the shift-mode hold pass, the GDS and flat
timing were not run on the top.
