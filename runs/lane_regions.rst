Lane placement regions
======================

With 90 um tile-pair channels, global route still kept 3,020 overflows after
30 rounds (variant ``chan90``, RTL 953a163), and 2,061 of them lay on
``lane_2.cov_bank``. Nearly all were vertical crossings of gcells without
capacity, that is, wires drawn straight over an SRAM where Metal2 and Metal4
are blocked. Read by net, the crossings of ``lane_2.cov_bank`` stood in one
column 1,650 to 1,700 um from the west edge, and the nets were lane 2's own:
``lane_2.access_op``, ``lane_2.pivot_value[0]``, ``lane_2.bist_enable[0]``,
``lane_2.saturated`` and lane 2's clock leaves. Placement had put part of the
lane above its covariance bank, in the central band, so the lane was split
by its own SRAM.

Each lane's registers and the part of its logic cone that no other lane
shares (``flow/lane_cones.tcl``) now go into a placement region over its
channel before global placement (``flow/lane_regions.tcl``). The channel was
sized before scan replacement, which adds about a sixth to a lane, so a
region of channel size would sit at 70%. The region widens into the gaps
until the lane sits at 60%. The regions are released before detailed
placement (``flow/release_regions.tcl``): with them in place, the detailed
placer refused the 2,130 repair buffers that ``repair_design`` had put in the
channels (DPL-0036), since a cell outside a group may not stand in a region.

From ``lane_regions.txt`` of the release run (clean clone of 6d4d387,
continued at 63be354 from detailed placement)::

    lane 0   23327 cells    334564 um2 in 912.64 x 611.26 um at (9.60, 484.78), 60.0%
    lane 1   23286 cells    334087 um2 in 911.20 x 611.26 um at (1371.84, 1143.90), 60.0%
    lane 2   23379 cells    336885 um2 in 918.88 x 611.26 um at (1368.00, 195.71), 60.0%
    lane 3   23242 cells    334113 um2 in 911.20 x 611.26 um at (2734.40, 484.78), 60.0%

Global route was judged on the placed database of that run, before the
clock tree, with the flow's layer adjustments, 30 rounds and four threads:

==============================  ============  ==================
global route                    ``chan90``    lane regions
==============================  ============  ==================
database                        after tree    after placement
overflow after 10 rounds        5,397         445
overflow after 20 rounds        3,190         183
overflow after 30 rounds        3,020         280
over lane banks, round 30       2,660         169
over tile banks, round 30       228           0
in the open, round 30           132           111
==============================  ============  ==================

The route ended at 262 overflows after its last round. The remainder is
small but not zero. About 18 nets, most of them repair buffer nets between
lane 2 and the south strip, still cross ``lane_2.inv_bank``, and the horizontal overflow in the open sits at the
two mouths where the gaps meet the area below lane tile 2 (x of 1,400 to
1,500 um and 2,100 to 2,200 um, y below 200 um). Placement slack changed
with it: -2.86 ns worst and -480 ns total after placement, against -2.13 ns
and -400 ns for ``base`` at RTL 953a163, within the run-to-run spread that
``first_full_pass.rst`` records.

After the clock tree
--------------------

The same run went on through the tree. Its repair ended at -2.86 ns worst
and -582 ns total setup slack with 4,146 hold buffers (hold +0.04 ns), and
the worst endpoints were ``pixel_norm.product_real[31]`` and the lane
products. Global route after the tree read 1,022, 763, 1,003 and 1,169
overflows at rounds 10 to 40. At round 20, 420 of the 763 were horizontal
overflow in the open, most of it at both ends of the south strip under lane
tile 2 (x of 1,400 to 1,500 um and 2,100 to 2,200 um) and at the mouth of
the T3/T7 channel (x of 2,800 to 3,000 um, y of 1,200 to 1,300 um), and 269
lay on ``lane_2.inv_bank``. Sample-vector, stream-data and weight-port nets
were among them.

After its 50 rounds the router took the non-default rule off one clock net
(GRT-0273) and began another 50, and the tree had given 873 nets such a
rule. The run was stopped in the second set. Global route now takes the
rules off every net first (``flow/global_route.tcl``), the central band
stops at 200 um so that the spare height of the centre column goes below
lane tile 2, and the tile-pair channels are 120 um, since the side columns
have height to spare. Detailed routing, GDS and the sign-off run were not
reached in this run.
