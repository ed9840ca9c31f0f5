Run ph1: bring-up of the flow scripts
=====================================

The scripts were first run on a stand-in netlist under ``build/flow``, never
committed, while the RTL was written: module ``lsu`` with the block's exact
ports, the 14 SRAMs in wrappers named as in the RTL, registered pins and
8,743 cells of decode logic between them. Its logic is not the design's, so
its timing and congestion decided nothing. Its failures showed five faults in
the scripts and views, all fixed before run r1.

Repair stopped on the SRAM Liberty
----------------------------------

::

   [ERROR RSZ-0169] Max cap for driver u_tcm_h1_odd.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_256x48_c2_bm_bist is unreasonably small 0.000pF.

The platform's copies of both SRAM Liberty files give ``A_DOUT`` a maximum
capacitance of ``"6.4e-14"`` in a library whose unit is the picofarad. The
kit's own files in ``libs.ref/sg13g2_sram`` give 0.064 pF. The flow and
``signoff/lsu.toml`` now read the SRAM LEF, GDS and Liberty from the kit.

Tag SRAM arrays not on the grid
-------------------------------

::

   [WARNING PSM-0039] Unconnected instance u_tag_w23.u_macro/VDDARRAY! at location (742.160um, 665.657um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen starts a stripe pair with ground unless told otherwise, so the tag
grid's VDD stripes fell at 20.65 and 43.15 um above the macro's edge, both in
the periphery (``VDD!`` reaches 38.8 um, ``VDDARRAY!`` starts at 45.5 um).
With ``-starts_with POWER`` they lie at 9.4, 31.9 and 54.4 um and cross both
pins in either orientation. The data SRAMs were already reached.

.. list-table::
   :header-rows: 1

   * - SRAM
     - VDD stripes above the edge (um)
     - before
     - after
   * - 64x64 (tags)
     - 9.4, 31.9, 54.4
     - VDDARRAY! open on both
     - connected
   * - 256x48 (data, TCM)
     - 4.4, 33.4, 62.4, 91.4
     - connected
     - connected

The stripes take 14.4% of the Metal5 tracks over the worst SRAM, against the
limit of one sixth.

Other faults
------------

- The supply check found every buffer of ``repair_design`` with its supply
  pins on no net. ``global_connect`` now follows detailed placement and the
  repair after the clock tree.
- ``scan_replace`` leaves the scan enable and scan data pins open, which gave
  4,172 unconstrained endpoints. The enables are now joined to ``scan_en`` at
  the floorplan. The scan data pins wait for the chains and are counted apart.
- ``save_image`` fails from ``openroad -gui`` with no display. Pictures are
  taken through ``gui::show`` in a batch session.

Global route of the stand-in
----------------------------

Global routing ended with 112 overflows (``GRT-0116``) at 26% use, most of
them horizontal at x = 345 to 360 um, the west mouths of the channels, where
the stand-in's decode, all of it placed in the west band, met the SRAM data.
No setting was changed for it. Run r1 routes the real netlist.
