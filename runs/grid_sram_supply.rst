SRAM supply columns in the macro grid
=====================================

The first grid left the ``VDDARRAY!`` pins of the four covariance banks open.
``check_power_grid`` on the floorplan of RTL 03bb57e (variant ``tiecheck``)
named them::

    [WARNING PSM-0039] Unconnected instance lane_1.cov_bank.memory/VDDARRAY! at location (1824.080um, 1816.292um).
    [WARNING PSM-0039] Unconnected instance lane_3.cov_bank.memory/VDDARRAY! at location (3246.160um, 1237.172um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Both SRAMs bring their supplies up as Metal4 columns: ``VSS!`` over the full
height, ``VDD!`` over the lower 38.8 um and ``VDDARRAY!`` from 45.5 um to the
top edge (in R0). The Metal5 straps of the macro grid ran at a 30.24 um pitch
from 4 um, so on a 64.36 um macro in R0 the VDD straps sat at 4 and 34.24 um
and only a VSS strap crossed the ``VDDARRAY!`` columns. The covariance banks
are the only 64x64 macros in R0, so only they were hit; the taller 256x64
banks and the MX inverse banks had a VDD strap across both column sets.

The straps now run at a 21 um pitch from 5 um, with VDD at 5, 26 and 47 um on
the 64x64 macro. That crosses both column sets in R0 and in MX, and the
256x64 macro as well. Metal5 over the SRAMs is then 19% strap (2 um in every
10.5 um) against 13% before.

=============================  ==================  ==================
figure                         30.24 um from 4 um  21 um from 5 um
=============================  ==================  ==================
``check_power_grid -net VDD``  PSM-0069, 4 pins    all connected
``check_power_grid -net VSS``  all connected       all connected
=============================  ==================  ==================

The second column comes from the floorplan of commit a570d3a in a clean
clone. ``scripts/check_floorplan.tcl`` now runs the same check on both rails
of the placed database, and the case ``tests/cases/floorplan_sram_supply_cut.tcl``
(the Metal5 straps over lane 1's covariance bank removed) must fail it.
