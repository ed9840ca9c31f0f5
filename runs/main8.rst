Run main8: make signoff on the flow without supply stacks in the channels
=========================================================================

``make signoff SIGNOFF_RUN=main8`` ran on commit fb25b5a in its own working
tree at eight threads, from synthesis to GDS and the full sign-off, in one
pass. Its flow is the one of runs main7 and z2: no antenna diodes at tied
SRAM inputs, no supply via stacks inside the four channels, and soft
blockages at both mouths of the tag channel. The RTL is the frozen one of
commit 951441a on the frozen outline. Run main7 was the same command on
commit 895916e and was cut off in its detailed route. The first global
route of main8 equals main7's, so the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - run main3 (flow of commit 41b66e1)
     - run main8 (flow of commit fb25b5a)
   * - placement, worst setup slack and TNS (ns)
     - -0.07 / -0.36
     - +0.01 / 0
   * - first global route after the tree, overflow
     - 17 (1 in the tag channel)
     - 0
   * - setup and hold after the repair at the global route (ns)
     - -1.55 and -0.41
     - -0.84 and -0.37 (a scan link into ``u_tag_array.din_q[54]``)
   * - detailed route, violations after each round
     - 46,923, 25,054, 23,603, 4,370, 1,757, 1,088, ... 538
     - 40,465, 23,316, 21,767, 2,951, 1,039, 610, 405, 253, 223, 174,
       142, 124, 68, 15, 15, 15

The repair after the global route took 55 of the stage's 62 minutes,
most of them in hold repair, which stayed at -0.863 ns on the scan link
into ``u_tag_array.din_q[54]`` for about 1,000 passes before it moved. The
detailed route took 108 minutes.

The verdict::

   SIGNOFF FAIL lsu (not signed off): 21 passed; failed: ir, drc, record; open: routing, antenna, lvs, slack, clocks, electrical

drc failed only because its pending row had nothing left to cover: the
kit's deck (862 rules) finds no marker, against 39 in run main3. record
failed on the setup slack and the wire length, which moved from run
main3's recorded figures. ir failed outright, on this flow's change.

Per mode and corner (func, then shift):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func (ns)
     - -5.90 (880 endpoints, ``u_apb_regs.inject_word_mask[21]`` into
       ``u_data_array.din_q[21]``)
     - -1.06 (3)
     - +1.66
   * - output setup, func (ns)
     - +0.85
     - +1.79
     - +2.31
   * - hold, both modes (ns)
     - +0.088
     - +0.030
     - -0.008 (``m_req_valid`` into ``u_lockstep.main_valid[0]``)
   * - setup, shift (ns)
     - +1.67
     - +4.10
     - +5.40
   * - recovery and removal (ns)
     - met
     - met
     - met (removal +0.0006 in shift)

The worst setup path shows the cause of most of the slow-corner miss. The
hold repair put a delay cell (``hold25385``, ``sg13g2_dlygate4sd3_1``) at
the driver of the injection-mask net, so the delay cell drives all five
loads and 1,090 fF, with a slew of 6.6 ns, and the next buffer sees 8.8 ns
at its input. The hold repair fixed one load's hold miss at the net's root
and thus slowed every load. Of the layout's 2,283 hold cells, 246 drive
more than one load (up to five), so the same pattern may recur on other
nets. The same cell is the worst capacitance pin,
and it heads the list of 54 slew and 19 capacitance pins over their
limits at the slow corner (84 and 41 in run main3).

The IR drop is 3.27% on VDD (39.2 mV at a clock buffer of
``u_data_array.g_capture[5]``, 1,141.2 / 507.0 um) and 3.23% on VSS, against
0.48% in run main3 and the limit of 3%. Both worst points lie in channel
2, and 8,459 cell pins drop more than 1%, nearly all of them in the four
channels. With the stacks taken out, a channel's Metal1 rails are fed
only at the channel's two ends, about 1,300 um apart, and the supply
script had assumed the channels' cells draw too little current for that
to matter. The flow now keeps a stack on every fourth strap (run main9).

.. list-table::
   :header-rows: 1

   * - item
     - run main3
     - run main8
   * - router markers after the last round
     - 538
     - 15
   * - routing shorts (sign-off check)
     - 269
     - 10 (4 on Metal2, 6 on Metal4 or Via4 against the supply)
   * - DRC markers (kit deck)
     - 39
     - 0
   * - LVS shorts
     - 5
     - 6, two of them joining VDD or VSS to a signal net
   * - antenna nets over the ratio of 200
     - 230
     - 265
   * - clk port skew, slow corner (ns)
     - 0.681 (186 of 4,900 over)
     - 0.928 (125 of 4,900 over, ``u_tag_array.din_q[19]`` last)
   * - SRAM clock lead over the register leaves, slow corner (ns)
     - 0.86
     - 0.82
   * - IR drop, worst rail
     - 0.48%
     - 3.27%
   * - power from the workload (mW)
     - 87.0
     - 88.1
   * - wire length (m)
     - 4.45
     - 4.25

The clock group report, the floorplan check on ``6_final.odb``, the scan
shift of ``6_final.v`` through all eight chains and the reset simulation
(17 controls known over 400 cycles) passed. Not run: the
stricter antenna deck of the kit's notes, and any ECO on the routed
database.

``runs/main8_layout.png`` is the routed layout.
