Floorplan check on a bad layout
===============================

``scripts/check_floorplan.tcl`` was run on a copy of the placed partition
(port-place-4) with three faults put in by hand: one pointer macro mirrored
(MY, pins facing east), the pin of ``lnk_rx_data[5]`` moved to the east edge,
and the scan input of one flop of chain 1 tied back to its data input. The
check passed 16 items, failed these and ended with status 1:

.. code-block:: text

   FAIL orientation      u_pointer_store.u_high.u_macro MY
   FAIL keep-out         u_pointer_store.u_high.u_macro halo 1.08 um, blockage missing, 517 cells inside
   FAIL pin-sides        431 ports, 1 off their edge or layer {lnk_rx_data[5] right M4 (want left M4)}
   FAIL scan-stitched    1 scan flops with SI still tied to D
   FAIL scan-chain       chain 1: 551 flops on core_clk, ends at nowhere
   FAIL scan-coverage    8651 of 9122 scan flops in the chains
   6 failed

Mirroring moved the macro off its blockage, so the keep-out item failed too.
Given a layout file that does not exist, the check printed
``FAIL input: build/rob_port/none.def is missing`` and ended with status 1.

On the unchanged layouts every item passed at both levels (22 at the
partition, 41 at the top, among them the eight chains of the partition and the
eight own chains of the top).

Not tried: a bad input for the top-only items (outline, partition column,
channels and pool column).
