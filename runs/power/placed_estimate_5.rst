Power and IR estimate on release run 5's placement
==================================================

Both scripts ran on the placed database of release run 5 (commit a834820,
``3_place.odb``, 126,353 instances), with a build folder of their own::

   python3 scripts/power/power_windows.py <release run 5>/3_place.odb --build <folder> --jobs 2
   python3 scripts/power/ir_drop.py <release run 5>/3_place.odb --power <folder> --build <folder>/ir

As in the first estimate (``first_estimate.rst``), these are estimates: the
typical corner, SRAM power from the kit's typical Liberty, wire loads from
placement with no extraction, and no clock tree yet. The gate-level workload
run passed and every cell pin got activity in each window.

Windows
-------

From ``windows.txt`` of the run::

   window        from ns      to ns   cells mW  macros mW   total mW  pins %
   idle            408.0     6408.0     12.265      0.613     12.879  100.00
   prescan        6567.0    22972.0     55.330     20.555     75.884  100.00
   full_load     75165.0   165129.0     92.224     17.966    110.191  100.00

   idle/full_load standard-cell power 13.3% (within 15%)
   prescan/full_load standard-cell power 60.0% (over 40%)

The script ends with ``POWER WINDOWS FAIL`` on the prescan ratio. Idle is
within its target here, but the clock tree is missing: on release run 4's
final netlist, with the tree and extracted wires, idle read 26.5% and
prescan 63.1% (``runs/release_freeze.rst``), so both ratios are expected to
rise once the tree is in.

IR drop
-------

The grid was solved on the flow's database as it is, fed at the ten points
of the sign-off configuration, with the full-load power above::

   rail    load   drop mV   drop %  limit %  worst instance
   VDD    1.00x      9.31    0.776     1.60  _144880_ (2599.4, 635.4)
   VDD    1.25x     11.60    0.967     2.00  _144880_ (2599.4, 635.4)
   VSS    1.00x     12.30    1.025     1.60  _144917_ (1314.3, 1433.0)
   VSS    1.25x     15.40    1.283     2.00  _144917_ (1314.3, 1433.0)
   IR DROP PASS

Not checked
-----------

Only the typical corner was run, and the clock tree, the hold buffers and
the extracted wires of the later stages are not in these figures.
