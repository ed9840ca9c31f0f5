Design review
=============

The plan was reviewed against the requirements alone, in one round by kind
of failure: ordinary operation, then limits, errors and mode changes, then
budgets. Each finding below came with a
failing case and was fixed in the plan before the RTL was written. A second
review of the plan added cases S1 to S3, which were fixed in the
specification and the RTL.

Each row names the testbench run (``+test=NAME``) and the sequence inside
it, or the flow run, that shows the case. Sequence names are the ones the
bench prints at the start of each sequence.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lockstep mismatch on a store leaves it and every later store held,
       since entries were freed only when written. A later load miss then
       waits for drains that never come, the buffer fills, and both cores
       hang with ``m_req_ready`` and ``s_req_ready`` low.
     - serious
     - After a mismatch every held store, and every later one once
       compared, is retired without a write and freed at once. Unsent
       write-throughs count as complete for the fill rule.
     - ``lockstep``: ``mismatch_with_held_stores``; message model
   * - R2
     - The background checker reads set s, a fill or drain then writes s,
       and the checker's write-back of its corrected copy restores the old
       tag or word. A later load returns another line's data with good check
       bits.
     - serious
     - A pending write-back is dropped when any fill, drain or sweep writes
       its row after the read.
     - ``bgcheck``: ``bg_write_back_race``; pipeline model
   * - R3
     - With the tag SRAMs' bit mask tied high, a tag write rewrites both ways
       of its row from a capture register that a background read may have
       reloaded, so way 1 gets another set's tag.
     - serious
     - The tag SRAMs take their bit mask per 28-bit way field. Data and TCM
       keep it tied high.
     - ``bgcheck``: ``bg_fill_other_way``
   * - R4
     - A double error in hit way 0 with way 3 invalid refills way 3, so the
       line sits in ways 0 and 3. A store updates one copy and a later load
       returns the stale one.
     - serious
     - The victim after an uncorrectable error is the failing way itself.
     - ``ecc``: ``data_double_refill``
   * - R5
     - Boot code clears the TCM with word stores. Each store read the
       power-up word of the other half of its doubleword, most random words
       are uncorrectable, so every boot raised ``fault_uncorrectable``. A
       partial store over a real double error would also write a clean wrong
       word.
     - serious
     - A store writes only the words its strobes touch and reads old data
       only for a word it covers in part. A partial store onto an
       uncorrectable word writes nothing and returns an error (TCM), or
       invalidates the line and is written through (cache).
     - ``tcm``: ``tcm_clear_from_bad_words``, ``tcm_double_byte_store``
   * - R6
     - A slave error on the last beat of a fill into a valid victim leaves
       the old tag valid over three new doublewords, or the new tag over one
       old one.
     - serious
     - The victim's tag is written invalid before the first beat, and the new
       tag after the last beat only if every beat was OKAY.
     - ``axi_errors``: ``fill_error_each_beat``
   * - R7
     - Store S0 drains and is freed between a younger store's match in M and
       its merge in D, so the younger store's merged word loses S0's bytes,
       or takes a newer store's bytes from the reused entry.
     - serious
     - Matched bytes and strobes are registered at the end of M, and the
       match uses ages taken at acceptance.
     - ``random``: ``store_forward_gaps``; pipeline model
   * - R8
     - Check bits encoded from the R register let an upset in R reach both
       cores as the same wrong value with no check firing.
     - serious
     - Check bits are encoded in D from the merged word, registered in R, and
       checked at R's output and at S2.
     - ``ecc``: ``response_flips``
   * - R9
     - Each store read the data SRAMs in its own pass and drained in another
       cycle, so load throughput in a mixed stream fell with fewer entries.
     - serious
     - A store's pass reads the tags, and data only for a word it covers in
       part. A drain uses any cycle in which no load uses its SRAMs.
     - ``workload``: ``mixed_loads_and_stores``; ``make sweep`` at 6 and 12
       entries
   * - R10
     - ``pclk`` at 80% of the width lies outside the western 85% of revision
       B and over an SRAM flush with the north edge, with no free track.
     - serious
     - Every north pin lies over the west band, west of the macro field.
       ``pclk`` is carried east along channel 1.
     - floorplan check in CI (pin sides and positions); global route with
       no overflow at the pins
   * - R11
     - The macro stack left 2.6 um in a 1134 um core, and a measured area 1%
       under the estimate broke it.
     - serious
     - Core height is set by the stack (at least 1150 um, channels 75 um, tag
       channel 55 um), width by 47% utilization, ratio within 1.5 to 1.7,
       east band at least 40 um after the revision B cut.
     - outline derivation in the flow and its record in runs/; first global
       route on the designed floorplan
   * - R12
     - One hit per cycle is 1.0667 GB/s, under a literal 1.07, and a window
       from first request to last response reads 1.054.
     - moderate
     - The figure is counted from the first to the last response of the
       sustained stream, with a goal of at least 1.06.
     - ``workload``: ``FIGURE load_gbps``; the sign-off goal
       ``bench_load_gbps``
   * - S1
     - A load or byte store right after the first whole-word store to a TCM
       word reads the SRAM before the store drains. The SRAM still holds
       power-up data, so a false uncorrectable error is returned and
       latched, and a byte store is lost. Zero-filled simulations pass.
     - serious
     - A word's ECC error is acted on and reported only if the merge takes
       at least one byte of that word from the SRAM.
     - ``tcm``: ``tcm_store_then_use``
   * - S2
     - An uncorrectable tag error in way 0 while the line is valid in way 2
       was handled as a miss into way 0, so the line sat valid in two ways
       and a store updated only one copy.
     - serious
     - On an uncorrectable tag error the failing way is written invalid and
       the lookup is repeated. A fill starts only if a load then misses in
       every way.
     - ``ecc``: ``tag_error_invalid_way`` with a double-bit error
   * - S3
     - A lockstep mismatch while a checked store's write-through waited for
       ``axi_wready`` withdrew the started AXI write, which breaks the
       protocol and leaves the interconnect waiting. The next miss then
       waited for a B response that never came.
     - serious
     - Once AWVALID or WVALID has been raised for a write-through, its AW,
       W and B complete after a mismatch. Only writes that have not started
       are suppressed.
     - ``lockstep``: ``mismatch_during_write_through``

Revision B floorplan
--------------------

Revision B's own floorplan (``doc/plan.rst``, Floorplan, Revision B) was
reviewed once against the requirements and the specification alone, by
working concrete cases through it. The findings, what was changed, and the
run that covers each, are below. Cases that no run covers yet are open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 27 28

   * - #
     - finding
     - fix
     - covered by
   * - B1
     - Channels 1 (69 um) and 3 (63 um) have about 268 and 244 tracks at
       the plan's own rate, against up to 258 and 247 nets in run rd1, so
       channel 3 is short by a few tracks, and the plan does not say
       whether its track figure allows for the supply stacks kept there.
       The 6% spare rests on run rd3, whose counts the plan does not give.
     - none yet
     - open: run rd9 has no overflow in channels 1 and 3, but its net
       counts per channel are not recorded
   * - B2
     - Channel 2 is filled to about 83% on average, yet overflowed at its
       west mouth, so the limit is the mouth, which the plan does not
       count.
     - channel 2 held to 40% with soft blockages at both mouths
     - run rd9: 6 overflows left in channel 2; open
   * - B3
     - The plan said the column gap leads nowhere north of channel 2. It
       reaches channel 1 and the tag channel through the back-to-back gaps
       and the space east of the tags.
     - text corrected; the 8 um width rests on run rd2
     - runs rd2 and rc2
   * - B4
     - The east pins' heights and layer are not given, and the ``pclk``,
       ``prst_n`` and scan nets of chain 7 that cross to the east band are
       not counted.
     - none yet
     - open: pin offsets of both revisions are in the integration notes
       (run rc7); no net count
   * - B5
     - The claim that every ``pclk`` register lies in the east band comes
       from run rd6, not the final floorplan, and the count of 117 differs
       from chain 7's 115 flops. The SRAM branch's leaf in each channel
       drives pins about 300 um away on each side, against a buffer every
       100 um, and its lead has no revision B figure.
     - none yet
     - open: no tree of the final revision B floorplan has been measured
   * - B6
     - Supply distance: every channel and the east band keep a feed within
       about 151 um along the rails; the tag channel holds the point
       farthest (193 um) from a TopMetal2 crossing. The tag channel's
       stack rule is not re-derived for revision B's moved macros.
     - none yet
     - distance holds by the plan's figures; open for the stack rule
   * - B7
     - The IR drop of the narrowed east band cannot be estimated from the
       plan, which gives no current per rail; the band's current per strap
       may rise about 1.5 times.
     - none yet
     - open: no drop analysis of revision B has been run
   * - B8
     - The revision B core is 1.48:1, under the plan's ratio rule of 1.5 to
       1.7.
     - the plan says that the rule sets revision A's outline, from which
       revision B is cut
     - the floorplan check holds revision B to its set width (run rd9)
   * - B9
     - Channels 1 and 3 fall under the 75 um that the row table asks for
       capture and decode, without a figure of what must fit.
     - none yet
     - open: run rd9 placed at +0.02 ns, cell area per channel not
       recorded
   * - B10
     - The west band at 384 um holds about 325,000 um2 at 0.73, where
       revision A rejected 340 um at 286,000 um2.
     - none yet
     - open: cell area by region of run rd9 not recorded
   * - B11
     - Coordinates mixed die and core origins.
     - the north pin figures name the die
     - none needed
