Hold buffers: where they go and why
===================================

Release run 5 ended with 4,603 hold delay cells and release run 6 with 5,328
(``sg13g2_dlygate4sd3_1``, named ``hold*`` by the repair), against about
17,250 flip-flops. We traced each chain of hold cells on the final
databases from its first cell to the pins it drives, and counted those
pins by what drives the chain and by the kind of pin.

The probe read ``6_final.odb`` of release run 5 (a834820, flow variant
``base``, no ECO) and of release run 6 (e21029d, flow variant ``eco``) in
OpenROAD with one thread. It is a scratch script and is not committed. It
reads no timing, so it says where the cells are, not how much each one was
needed.

Endpoints
---------

============================================  ============  ============
end of the hold chain                         release 5     release 6
============================================  ============  ============
scan input (``SCD``) from the previous flop   2,050         2,174
SRAM inputs (``A_ADDR``, ``A_DIN``, BIST)     833           833
flop ``D`` pins                               558           861
logic inputs on register-to-register paths    743           973
paths from input ports                        308           259
hold cells in all                             4,603         5,328
============================================  ============  ============

By unit on release run 6, the weight port (711 endpoints, mostly the scan
and ``D`` pins of the ``wgt_data`` register), the four lanes (313 to 612
each) and the tile store (504) carry most of them.

Causes
------

Scan shift paths run from a flop's ``Q`` straight to the next flop's ``SCD``
with no logic. The chains are stitched by placement, so neighbours on a
chain often hang on different leaf buffers and behind different clock
gates. On release run 6's tree the register clock arrivals spread over
0.61 ns at the slow corner (``runs/clock_tree_macros.rst``), which is more
than a flop's clock-to-output, so about two in five hold chains end on scan
inputs. The flow times them because ``scan_en`` is left free in its SDC, as
sign-off's ``shift`` mode needs.

The SRAM inputs need about 0.28 to 0.64 ns of hold at the fast corner and
up to 0.85 ns at the slow corner (the kit's SRAM Liberty, ``hold_rising`` on
``A_ADDR`` and ``A_DIN``). Their address and data registers sit next to the
macros, with clock arrivals close to the macro's own, so each input needs a
few delay cells.

Input ports have a minimum input delay of 0.1 ns (0 in ``shift``) from the
mean clock arrival at the port registers, so each port register needs the
flop's hold time plus the 50 ps uncertainty, less its clock latency's
deviation from the mean, from delay on the input path.

The remaining ``D`` and logic endpoints are short register-to-register
paths between clock branches with skew.

What would cut them
-------------------

None of these has been built yet.

* Stitch the chains again after the tree, ordering each chain's flops by
  leaf buffer, so that most ``Q`` to ``SCD`` hops share one clock net.
* Clock the SRAMs earlier, as the plan allows (up to 0.3 ns ahead of the
  registers), which helps hold at their inputs and the read paths.
* Lower the register clock spread: splitting gates by placement
  (``runs/clock_tree_macros.rst``) took a trial tree from 3,356 to 2,766 hold
  cells.

The hold cells also cost power in every window, since each one toggles with
its driver: 0.72 mW in idle and 1.48 mW at full load on release run 5's final
netlist (``runs/power/breakdown_release5.rst``).
