Celandine LSU: specification
============================

The Celandine LSU is the data-side load-store unit of a safety MCU whose two
RV32 cores run in delayed lockstep. We execute the main core's loads and
stores against an 8 KB four-way write-through data cache and a 4 KB data
TCM. The shadow core issues the same requests exactly two cycles later; we
only compare them with the main core's and hand the shadow the main core's
responses, delayed by the same two cycles. A held-store buffer keeps every
store until its shadow copy has compared equal, an AXI4 master does line
fills and write-throughs, a background checker looks for latent memory
faults, and APB registers on their own clock give counters, error capture
and error injection.

The block is IHP SG13G2, ``clk`` at 133.33 MHz (7.5 ns), 14 SRAMs, and is
implemented flat as one level, ``lsu``. What is visible at the ports and
registers, with every number that verification needs, is in
``interface.rst``. This page explains how the block works and why.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``lsu``
     - ports, reset synchronizers and instances
   * - ``lsu_pipe``
     - stages A, M, D and R, arbitration of every SRAM port, replay queue,
       ``m_req_ready``
   * - ``lsu_store_buffer``
     - held-store entries with their age matrix: allocation, forwarding,
       check marking, the head that feeds the drain and the write-through,
       release
   * - ``lsu_lockstep``
     - two-cycle delay of the main request, comparison, ``s_req_ready``
   * - ``lsu_data_array``
     - eight data SRAMs, write encoding, SRAM pin registers for each
       channel, capture registers, eight decoders, way select within each
       channel
   * - ``lsu_tag_array``
     - two tag SRAMs, write encoding, SRAM pin registers, capture
       registers, four decoders, compare, hit way select, pseudo-LRU flops
   * - ``lsu_tcm``
     - four TCM SRAMs, write encoding, SRAM pin registers, capture
       registers, two decoders
   * - ``lsu_shadow_resp``
     - delay of the response and its check bits, checks at both ends
   * - ``lsu_miss``
     - stopped requests: tag invalidation, line fill, reset sweep
   * - ``lsu_axi_master``
     - AXI4 write-through and fill channels
   * - ``lsu_bg_check``
     - background checker
   * - ``lsu_apb_regs``
     - APB interface on ``pclk``, register file on ``clk``, handshake
       between them, ``irq``
   * - ``lsu_fault``
     - fault output flops
   * - ``lsu_ecc_enc``, ``lsu_ecc_dec``
     - Hsiao SEC-DED, (39,32) and (28,22)
   * - wrappers
     - ``lsu_sram_256x48``, ``lsu_sram_64x64``, ``lsu_clock_gate``,
       ``lsu_sync``, ``lsu_reset_sync``; kit cells appear only inside them

The sizing parameter is ``STORE_ENTRIES`` (default 12, legal 6 to 12). The
TCM window is set by ``TCM_BASE``.

Pipeline
--------

A request is accepted at edge 0 and flows through four stages. The pipeline
never stalls: a request that cannot finish is stopped in D and the ones
behind it are replayed.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - stage
     - cycle
     - work
   * - A
     - 0 to 1
     - The request register is loaded at edge 0 straight from the port (or
       from the replay queue), and so are the SRAM pin registers beside the
       arrays. Their contents are chosen in the cycle before edge 0: for
       each of the 14 SRAMs, one of the miss unit's writes (sweep, tag
       invalidation, fill beat, new tag), the request's reads, the head
       store's drain, the background checker's write-back or read. Every
       SRAM pin is driven from these registers, and the SRAMs sample at
       edge 1.
   * - M
     - 1 to 2
     - SRAM clock to output. The youngest held store older than the request
       that matches each byte lane was chosen in A and registered at edge 1,
       so M only reads those bytes, and they are registered with their
       strobes at edge 2. The tag set's pseudo-LRU tree is read here too.
   * - D
     - 2 to 3
     - Capture registers beside each SRAM (loaded at edge 2) feed the
       decoders: 8 data words, 4 tag fields, or 2 TCM words. Each stored
       tag field is compared with the expected field, encoded in M, while
       the decoders report its errors. The lowest hitting way selects its
       data inside each data channel, the results of channels 1, 2 and 3
       are joined in the west band, the held bytes are merged in, and every
       decision is taken: respond, stop, record the store's pass, count
       errors. The response's 14 check bits are built here, in parallel
       with the merge (see Response check bits).
   * - R
     - 3 to 4
     - The response register drives ``m_rsp_*``; the core samples it at
       edge 4. Its check bits are tested in the same cycle.
   * - S1, S2
     - 4 to 6
     - Two delay stages for the shadow; the check bits are tested again at
       the end.

Back to back load hits give one response per cycle. Stores stream at that
rate only while the held-store entries last (see Release).

SRAM ports. The miss unit, the held-store head and the background checker
present their next accesses from flops, so the choice among them is made
early in the cycle before A. Only three things in that cycle depend on the
port: whether a request is taken, which SRAMs it reads, and whether the
head store's drain must wait because the request reads an SRAM that the
drain would write. Write words are selected, encoded and given any armed
injection in the same cycle, and loaded into the pin registers with the
addresses and enables. So no logic lies between a pin register and its
SRAM, and the cycle before A holds the input budget of the request ports
instead. Every pin register drives SRAMs of one channel only. The data
rows and write words have one register set for ways 0 and 1 (channel 1)
and one for ways 2 and 3 (channel 2), and the write flags that the
background checker and the injection need come from registers of their
own. Other sources therefore reach an SRAM one cycle after their own
decision: a fill beat taken at edge n is written at edge n+2, and the new
tag after the last beat one edge after the last data write, so the order
of a fill and the replay behind it is unchanged.

Stop and replay. A cache request that stops in D at edge 3 does not
respond (except a store that only invalidates, see below). The stop is
registered, and in the next cycle the requests then in D, M and A (accepted
at edges 1, 2 and 3) are squashed and moved at edge 4 into the three-entry
replay queue, in order. ``m_req_ready`` is loaded low at edge 3, so no
fourth request can follow. The stopped request itself is held by the miss
unit. Once the miss unit is done, the stopped request (when it must be
repeated) and then the queue are reissued into A, one per cycle, and
``m_req_ready`` is set again at the edge of the last reissue. Reissues never
leave a gap, so a request that stops again always finds the queue empty.

Example: a load X misses at edge 3, with Y, Z and W accepted at edges 1, 2
and 3. Y, Z and W move to the queue at edge 4. The miss unit fetches the
line and X is answered from the first fill beat. Then Y, Z and W are
reissued at three consecutive edges, and a new request can be accepted at
the edge after the reissue of W.

Held stores
-----------

A store takes an entry at the edge that accepts it: doubleword address,
strobes, data and a TCM flag. The entry it takes is chosen a cycle ahead
and held as a one-hot register, so the write enable of an entry is the
request, ``m_req_we`` and that register, and ``m_req_ready`` depends on
the request only through the test whether another entry is left. Every
entry also has these state bits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bit
     - set when
   * - checked
     - the shadow copy has been compared (three cycles after acceptance)
   * - passed
     - the store's own pass through D has been recorded (the cycle after its
       D stage)
   * - written
     - its array or TCM write is done; for a cache store, also when the
       pass found nothing to write
   * - sent
     - ``AWVALID`` and ``WVALID`` have been raised for its write-through
   * - answered
     - its B response has arrived

An N by N age matrix orders the entries: when entry j is allocated every
other entry becomes older than j. This gives the youngest matching byte for
forwarding and the oldest entry for the head and for B matching, and still
allows entries to be freed in any order.

Forwarding. A request's set of older entries is the valid vector at its
acceptance, and bits are cleared as entries are freed while the request
waits in A, M, D, the replay queue or the miss unit. An entry cannot be
freed and reallocated without first clearing the bit, so a younger store
reusing the entry is never seen. The match uses these bits in A: the
request's address is compared with the entries of its set, less any entry
freed at edge 1, and the youngest matching entry of each byte lane is
registered at edge 1. An entry of the set keeps its address, its strobes
and the bytes under them until it is freed, so M reads the same bytes that
a match in M would choose. The bytes are registered at edge 2, so a drain
or release after M cannot change the result.

Pass through D. A store reads the tags, and reads data only for a word
that its strobes cover in part. In D it finds the hit way (or the TCM),
which words it will write, and the merged word: the older held bytes where
there are any, else the corrected SRAM bytes. These are registered at the
end of D and recorded in the entry a cycle later, where the merged bytes
fill only the lanes that the store does not cover. Forwarding reads only
the lanes under an entry's strobes, which hold the store's own bytes from
its acceptance on, so a younger load sees the same bytes before and after
the pass is recorded. The drain waits for the record, which comes a cycle
after the shadow check at the earliest. A word that the store covers fully
is written without reading, so clearing the TCM with word stores never
meets power-up contents. Software must write every TCM word with whole-word stores before
reading it, since the TCM is not initialized by hardware.

Head. The head is the oldest entry that still has an array write or a
write-through to do. One select of its payload feeds both the drain and
the AXI master, so that drains and write-throughs go out in age order and
no entry needs a second multiplexer. Two registers hold the head of the
last cycle and the oldest entry behind it, each with what it is ready for
in this cycle. The head is the first while it still has something to do,
else the second, so the head and its readiness are one multiplexer from
flops although the drain and the AXI handshake decide late in the cycle.
Only the head changes its own state and new entries are the youngest, so
the entry behind the head can go stale only by leaving the buffer, which
costs a cycle and never the order.

Drain. Once the head is checked and passed and has its array write to do,
it drains at any edge at which the request taken at the same edge reads
none of the SRAMs it writes and no fill beat is written. It writes the
words that the store touches, with fresh check bits, into the hit way (or
the TCM half). Drains are in age order, so two stores to one word reach
the SRAM in program order and the younger one's merged word already holds
the older one's bytes.

Write-through. The AXI master takes the head once it is checked and passed
and, if cacheable, not yet sent. AW and W are raised together. B responses
come back in order and mark the oldest sent entry. A store is not sent
before its pass, so no write-through of a store younger than a missing
load can reach memory before that load's fill. Because both go from the
head, the next store's drain waits until the head's write-through has been
taken, and the next write-through until the head's drain is done. A stream
of stores therefore drains at the rate of the slower of the two, one per
cycle when AXI takes a write in every cycle and no load needs the SRAMs.

Release. An entry is freed when it is checked, passed, written, and either
a TCM store or answered. A TCM store accepted at edge 0 is checked at edge
3, has its pass recorded at edge 4 and drains at edge 5 at the earliest,
and its entry takes a new store at edge 7, so it holds the entry for 7
cycles. A cacheable store holds it until its B response. With N entries a
store stream is accepted at one per cycle only while N covers that time
(at N = 6, 6 TCM stores in 7 cycles). Entries of one doubleword are therefore freed in
age order. A cache store leaves at its B response at the earliest, and
write-throughs go out from the head in age order and are answered in that
order, so a cache store never leaves before an older one. A TCM store that
found nothing to write (one that failed on an uncorrectable word) still
waits for its turn as head and takes an empty drain there, so it never
leaves before an older TCM store either. A load accepted in that time may
still be given its bytes.

Word use. An access acts on, counts and reports an ECC error of a word only
if it takes at least one byte of that word from the SRAM. For a load the
bytes taken are those under ``m_req_be`` that no older held store supplies.
For a store they are the bytes of a partly covered word that neither its
own strobes nor an older held store supply. A load of a TCM word held
entirely in the buffer therefore succeeds whatever the SRAM holds, and a
byte store onto such a word is merged from held bytes and is not lost.

Lockstep
--------

The main request is sampled every cycle into a three-stage delay line
(valid, address, we, be, wdata, and for an accepted store its entry
number). The shadow request is registered at edge t+2, compared with the
main request of edge t, and the result marks the store checked at edge
t+3 and sets the sticky mismatch flag. ``s_req_ready`` is ``m_req_ready``
through two flops.

The cores may present requests while the ``clk`` side is still held by
its reset synchronizer, and the shadow repeats them two cycles later. The
delay line cannot have sampled those main requests, so each stage carries
a flag that it holds a sample taken out of reset, and a stage without it
is not compared. With ``rst_n`` sampled high at edge 0, the first main
request compared is the one of edge 2, and the shadow requests of edges 2
and 3 are not compared.

After the first mismatch nothing more is written. The head is no longer
drained, the arbitration blocks drain writes, and no new write-through
starts. Every entry that is checked and passed and has not started a
write-through is freed at once. An entry whose write-through has started
completes its AW, W and B transfers and is freed at its B response, so the
response still matches the right entry and ``AWVALID`` and ``WVALID`` are
never withdrawn. A store accepted later is freed once it is checked and
has had its pass, so an entry is never reused while a pass might still be
recorded into it. Stores in the replay queue keep their entries until
their reissued pass. Write-throughs that were never sent count as
complete for the fill rule, so a load miss cannot wait for ever.

Misses and errors
-----------------

The cache is blocking and write-through, with no allocation on a store
miss. D stops a cache request in three cases.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - kind
     - cause
     - miss unit action
   * - repeat
     - an uncorrectable tag field in any way, first pass
     - write the failing ways invalid (all-zero field, good check bits) in
       one cycle, then reissue the request ahead of the queue
   * - fill
     - a load that misses, or a load whose hit way has an uncorrectable
       used word, or a repeated load that still sees an uncorrectable tag
       and no hit
     - wait, invalidate the victim, fetch, answer, validate (below)
   * - invalidate
     - a store whose hit way has an uncorrectable used word
     - write the hit way invalid; the store has already responded and is
       written through only
   
The victim is the hit way when its used word is uncorrectable, else the
lowest way whose tag is still uncorrectable, else the lowest invalid way,
else the pseudo-LRU way. The hit way goes first because it holds the line,
so a line never becomes valid in two ways. The second pass of a repeated
request treats a still-failing way as a miss, which bounds the repeat to
one and keeps a hard fault from looping. A repeated request goes through
the pipeline again, so it is answered later than the fourth edge of a hit.

Each set has a three-bit pseudo-LRU tree. Bit 0 picks the pair (0 for
ways 0 and 1, 1 for ways 2 and 3), bit 1 the way within ways 0 and 1, and
bit 2 the way within ways 2 and 3 (0 for the lower way). A cache load or
store that hits and is not stopped in D, and a fill whose tag is written
valid, point the bits on the way's path away from it: bit 0 to the other
pair, and its own pair's bit to its partner. A request sees the tree with
every such update of the requests before it applied, even when they went
through D in the cycle just before it. Reset clears every tree, so the
first victim among four valid ways is way 0. For example, after fills of
ways 0 to 3 in that order the victim is way 0, and a hit on way 0 then
moves it to way 2.

Tag compare. A way hits when its stored 28-bit field differs in at most
one bit from the field that the request expects, ``{check, 1, address
[31:11]}`` encoded in M. The tag code has a distance of four, so this is
the same as a match after correction: one flipped bit still hits, two
flipped bits never match another valid field and are reported by the
decoder, and an invalid field (all zero) is at least four bits away. The
decoders run beside the compare and give the error kinds, the valid bits
for the victim choice and the corrected fields for the background checker.
When more than one way hits, the lowest one is used.

Fill. The miss unit waits until every store older than the load has been
freed and no write-through is waiting for its B response. It writes the
victim's tag invalid, issues a 4-beat wrapping read with the missing
doubleword first, and writes each beat into the victim way (both words,
fresh check bits) at the second edge after the edge that takes it. The
first beat also goes
to the response register, as data or as an error. After the fourth beat
the new tag is written, valid, only if every beat was OKAY and ``RLAST``
came on the fourth beat. The pseudo-LRU state then points away from the
victim. Older stores have drained, so the first beat needs no merging, and
younger stores are replayed after the fill and hit the new line.

TCM errors cannot be recovered: an uncorrectable used word gives
``m_rsp_err`` and ``fault_uncorrectable``, and a partial store over it
writes nothing.

Response check bits
-------------------

The 14 check bits of a response are made in D for the word that is loaded
into the response register, and travel with it through R, S1 and S2. The
check at R compares freshly encoded bits with the carried ones, and so
does the check at S2.

Hsiao check bits are XOR-linear in the data bytes, so D builds them per
byte instead of encoding the merged word. For each SRAM word and each byte
lane that no held store replaces, the part of the raw captured byte is
taken, and the syndrome is added when the corrected bit lies in one of
those bytes. The held bytes add their own parts. The way select and the
byte select that form the merged word pick these parts in parallel. For
example, a load of word 0 with bytes 1 and 2 held and a corrected error in
bit 3 gets the parts of raw bytes 0 and 3 plus the syndrome (bit 3 lies in
byte 0), and the parts of the two held bytes, which XOR to the check bits
of the merged word. A fill response is encoded from the beat. An upset in R therefore shows at both checks,
an upset in the delay line only at S2, and neither can reach both cores as
the same undetected wrong value.

Background checker
------------------

The checker follows the PLC-H controller of "Quick Error Detection Tests
with Fast Runtimes for Effective Post-Silicon Validation and Debug",
Section 2.4, with its three criteria mapped onto this block:

- it reads only in a cycle in which no request is in A and neither the
  miss unit, the sweep nor a cache drain uses the SRAMs (criterion 1);
- it reads only after BG_CONTROL.INTERVAL requests have been accepted
  since its last read (criterion 2);
- it never reads a row whose set has a held store that has not yet been
  compared with the shadow (criterion 3, the lockstep copy playing the
  part of the duplicated variable).

One read is in flight at a time, and its grant is decided in the cycle
before its SRAM access, so the checker reads at most once every four
cycles. Each read takes one data row (256 rows, stepping through them in order)
in all eight data SRAMs and its tag row in both tag SRAMs, and goes
through M and D like a request. Tag fields are judged in every way, data
words only in ways whose tag is valid. An uncorrectable field or word
marks its way for invalidation. The lowest way with only correctable
errors is written back corrected (its tag field, its words, or both).
Both happen in one later idle cycle. The pending write-back is dropped if
any other write reaches the set after the read, and the next pass over
the row finds the error again.

Reset sweep
-----------

While ``rst_n`` holds the ``clk`` side in reset and for 64 cycles after
it, the miss unit writes every tag row with both fields of both tag SRAMs
all zero, which is an invalid field with correct check bits (the Hsiao
check bits of zero data are zero). ``m_req_ready`` rises as the last row
is written. The data SRAMs and the TCM are not touched.

Memories and word formats
-------------------------

All 14 SRAMs are IHP single-port macros behind wrappers, with BIST ports
tied off and ``A_DLY`` tied high.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - instances
     - macro
     - organization
   * - ``u_data_w{0..3}_{even,odd}``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - row = ``addr[10:3]``; even SRAM holds word 0 (``addr[2]`` = 0),
       odd SRAM word 1; ``A_BM`` all ones
   * - ``u_tag_w01``, ``u_tag_w23``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - row = set ``addr[10:5]``; way 0 (or 2) in bits 27:0, way 1 (or 3)
       in bits 55:28; ``A_BM`` per way field
   * - ``u_tcm_h{0,1}_{even,odd}``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - half = ``addr[11]``, row = ``addr[10:3]``

.. list-table::
   :header-rows: 1

   * - word
     - layout
   * - data and TCM word (39 of 48 bits)
     - ``{check[6:0], data[31:0]}`` in bits 38:0
   * - tag field (28 bits)
     - ``{check[5:0], valid, address[31:11]}``; an invalid field is all zero
   * - response
     - ``{check[13:7], check[6:0]}`` for words 1 and 0 of the doubleword

Hsiao SEC-DED. Data bit i has as its column the i-th value, in increasing
numeric order, among the CHECK_BITS-bit values of weight 3, then of weight
5 once those run out. Check bit j is the XOR of the data bits whose
column has bit j set. For (39,32) the 35 weight-3 columns of 7 bits are
enough. For (28,22) the 20 weight-3 columns of 6 bits are followed by the
first two weight-5 columns. A syndrome equal to a data column is a
corrected data bit, a syndrome of weight 1 is a corrected check bit, and
any other nonzero syndrome is uncorrectable. For example, data bit 0 of a
data word has column 0000111, so it is covered by check bits 0, 1 and 2.

Registers and the clock crossing
--------------------------------

The counters, status, capture, injection and BG_CONTROL live on the
``clk`` side, where their events arrive at up to one per cycle. The APB
side keeps only the APB state machine, PARAM, IRQ_ENABLE and ``irq``.
A transfer to a ``clk``-side register is a four-phase handshake: the APB
side registers the payload (write, offset, data) at the setup phase and
raises a request level; the ``clk`` side sees it through ``lsu_sync``,
performs the access, loads a held read-data register and raises an
acknowledge level; the APB side sees that through ``lsu_sync``, completes
the transfer with the held data and drops the request, and the
acknowledge drops in turn. Payload and read data are stable whenever the
other side samples them, so they cross without synchronizers and are
bounded by set_max_delay of one ``clk`` period.

Independent resets are handled by an alive level on the ``clk`` side. It
resets low, rises only once the request has been seen low after the
synchronizer has refilled (three edges after the release), and is
synchronized to ``pclk``. The APB side starts a handshake only while alive
is seen high and the acknowledge is seen low, and ends an open transfer
with ``apb_pslverr`` when alive is seen low. After its own reset the APB
side waits three ``pclk`` edges before it trusts either synchronized
level, because a synchronizer's reset value says nothing about the other
side. A ``clk`` reset in the middle
of a transfer therefore ends it with an error, and a stale acknowledge can
never complete a later transfer. STATUS is also synchronized bit by bit to
``pclk`` (each bit is an independent level) to drive ``irq``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.5 ns, shared with the chip's octal-SPI flash interface
     - everything but the APB side
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - APB state machine, PARAM, IRQ_ENABLE, ``irq``

Two modes, one SDC each: ``func``, with ``scan_en`` = 0 and ``test_mode`` =
0 as the application ties them, and ``shift`` with both clocks at 40 ns
from the same pins, ``scan_en`` = 1 and ``test_mode`` = 1. The flow repairs
against ``func`` with ``scan_en`` free (``flow/flow.sdc``), so that the
scan links between flops stay timed for its hold repair; a change of
``scan_en`` sets no setup target there, since neither mode times one.
Timed against ``clk``, it reached chain 7's ``pclk`` flops as a crossing
with 0.4 ns left after its input delay (-1.48 ns in run main22). Both are timed at
the slow corner (1.08 V, 125 C) and the fast corner with 5% OCV, setup
uncertainty 0.2 ns and hold uncertainty 0.05 ns. The clock crossings are
the two ``lsu_sync`` levels, the status bits and the two held buses named
above.

Each reset is asserted asynchronously and released by ``lsu_reset_sync``
after two edges of its own clock, or passed straight through in
``test_mode``. Every flop that holds control state has an asynchronous
reset; data registers whose contents are qualified by a valid bit do not
(IHP flops all have the pin, so it is tied off there). The SRAM pin
registers and the flops that feed the TCM's are the exceptions. An SRAM
samples its enable, write and read pins (and the tag SRAMs their write
mask) at the ``clk`` edge and needs
them steady in the setup and hold window that the kit's view gives around
it. Cleared asynchronously, they would fall inside that window when
``rst_n`` comes late in a cycle in which a drain has loaded them, and the
TCM word would be left undefined. They therefore have no asynchronous
reset and load zero at every edge while ``rst_n`` is low, so a drain that
is already loaded completes at the next edge and nothing else is written.

The TCM needs more than that, because its contents survive ``rst_n``. At
the edge where the reset arrives, the pin registers may load a drain from
before the reset, and the row and word registers beside them must then
load that same drain. So every flop whose output reaches the TCM's pin,
row or word registers within a cycle also clears at the edge and not
asynchronously: the store buffer's head registers, the lockstep mismatch
flag, the pipeline's hold, stop and replay queue flags, the miss unit's
state, the injection target flags and the TCM's own injection flags.
``accept`` reads a copy of ``m_req_ready`` that clears at the edge, while
the port itself still drops at once. The injection word mask has no
reset, since arming a target loads it. Nothing that feeds a TCM write then
changes between edges, and by the next edge the reset has reached every
pin register (the path from ``u_clk_reset.stage2`` to their inputs is a
timed single-cycle path), which then loads zero whatever the flops behind
it hold. ``make tcm-resets`` checks this structure on the RTL. For example,
with a store S to ``TCM_BASE + 0x400`` whose drain the pin registers load
at edge 5 and ``rst_n`` 100 ps before it, either all of S goes in at edge
6 or nothing does, and row 0 is never touched.

The data and tag arrays keep the simpler treatment. A write there that
the reset cuts, or one with a row or word from after the reset, does no
harm, because the sweep after the release writes every tag row invalid
and a line's data words are only read while its tag is valid (the
background checker also counts data errors only in valid lines).

At the reset's first edge the flops that clear at the edge can still be
set while the held entries are already gone, so the RTL's assertions are
disabled while ``rst_n`` is low. Nothing acts on that mix: the pin
registers load zero from the next edge on, and the AXI master and the
held entries are in reset.

The minimum lengths in the interface table come from what each reset must
clear:

- ``rst_n`` clears every other ``clk`` flop asynchronously, and the
  flops behind the TCM at the first edge, so it needs only the two-edge
  release and margin for the reset tree: 4 ``clk`` cycles. It
  needs no ``pclk`` edge, because the alive level keeps the APB side safe
  however short the reset is.
- ``prst_n`` drops the request level at once. The ``clk`` side needs up to
  3 edges to see it and one more to drop its acknowledge, 30 ns in all,
  and the APB side must not leave reset before that or it could read the
  old acknowledge. Three ``pclk`` cycles (60 ns) cover it with margin,
  with ``clk`` running.

The release must reach every flop of its domain within one cycle
(recovery). Repair at placement builds each reset net from the smallest
buffers that meet the kit's slew limit, and on the routed layout of run
main that left the ``clk`` release 2.4 ns late. After the clock tree every
buffer below a synchronizer's test-mode multiplexer is therefore sized up
until its slew is within 0.3 ns at the slow corner. In shift mode the reset
ports are tester data with a removal check at the synchronizer's own two
flops, which the port drives directly, so each of those reset pins takes a
delay cell.

Scan. Every flop becomes a scan flop at the floorplan, and the chains are
stitched by location after global placement. There are eight chains, each
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk``
flops and chain 7 the ``pclk`` flops, so no chain changes clock and no
lockup latch is needed. The ``clk`` flops are split into seven groups of
equal count by cutting their placement area in proportion, and each group
is chained in a serpentine through bands along its longer side. A
synchronizer's first stage never ends a chain, because ``scan_out`` would
then carry a value that may be metastable in functional use. Nor does one
begin a chain, where ``scan_in`` would reach the synchronizer's input
straight from the port (run main began chain 7 on the ``pclk`` reset
synchronizer and missed hold there). In the RTL ``scan_out`` is tied low
and ``scan_in`` is unused. The stitch puts a delay cell after each
``scan_in`` port, which serves as its port buffer and gives the hold check
from the tester margin that the route cannot take away. It replaces each
tie cell with a buffer from the last flop of its chain and writes the chain
order next to the placed database (``scan_chains.txt``).

Once the clock tree is built, each chain is stitched again in a new order
that follows the tree. It keeps its flops and its first and last flop, and
runs through all flops of one leaf net, nearest first, before it moves on
to the nearest other leaf net. Two flops on one leaf buffer see the same
clock, so a link between them needs no hold delay. In the order by
location, neighbours on different branches had clocks up to 0.86 ns apart,
and hold repair spent most of an hour on one such link (run main8). After
the restitch 3,868 of the 5,007 links join flops on one leaf net (run ck2). ``scan_en`` is
the test enable of every clock gate, and ``test_mode`` bypasses both reset
synchronizers so that the reset pins are controlled from the port.

Run s1 (``STORE_ENTRIES`` = 12) gave these chains:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 3, 5
     - ``clk``
     - 675
   * - 4, 6
     - ``clk``
     - 676
   * - 7
     - ``pclk``
     - 115

The chains are checked twice. The floorplan check of CI traces each chain
from its port through buffers to its ``scan_out`` and fails on a flop of
another clock, a flop on no chain, ``clk`` chains that differ by more than
one flop, or a chain that begins or ends on a first stage. ``make
scan-sim`` shifts 128 random bits through every chain of the placed netlist
in Icarus, with
``test_mode`` and ``scan_en`` high and the cells modeled from their
Liberty functions, and compares each bit at ``scan_out`` after its chain's
length. An unknown bit fails like a wrong one.

Clock gating. ``lsu_clock_gate`` (``sg13g2_slgcp_1``) gates the payload of
each held-store entry (one gate for address, strobes and TCM flag,
enabled at allocation, and one for each of the eight data bytes, enabled
at allocation and, for a byte the store does not cover, when its pass is
recorded), each SRAM's capture register (enabled the cycle after a read),
the fill-beat register, the pseudo-LRU flops (eight gates of eight sets
each), the ``clk``-side configuration and read-data registers, and the
APB payload and IRQ_ENABLE registers. A byte gate replaces a multiplexer
per data bit in every entry. There are 26 + 9N gates, 98 at 8 entries.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - path
     - budget at the slow corner
   * - SRAM to capture flop
     - 7.5 - 0.2 uncertainty - 5.35 x 1.05 (clock to output with OCV) -
       0.32 scan flop setup leaves about 1.3 ns of wire and skew before the
       early SRAM clock, so there is no logic before capture
   * - capture flop to response register (D)
     - about 4.5 ns of decode, compare, way select, merge and check-bit
       parts, plus up to 2 mm of wire (channel 3 to the north third),
       against 7.3 ns
   * - SRAM pin register to SRAM pin
     - 7.3 ns less up to 0.85 ns of SRAM setup, for wire only
   * - flops to SRAM pin registers
     - 7.3 ns for the choice among the miss unit, drain and background
       checker, the write multiplexer, the injection and the check-bit
       encoder
   * - main and shadow inputs
     - 7.5 - 3.4 - 0.2 = 3.9 ns to the first flop
   * - AXI
     - 7.5 - 2.7 - 0.2 = 4.6 ns in and out
   * - fault outputs
     - 7.5 - 4.1 - 0.2 = 3.2 ns from the east-edge flops

Inputs go to flops through at most a little logic: the A register's
mux between the port and the replay queue, and the TCM page compare. The
write enable of a held-store entry is the request and a registered
one-hot, and ``m_req_ready`` sees the request only in the test whether
another entry is left. The deepest input paths end at the SRAM pin
registers: the TCM page compare and the word-read test of the request,
then its read enables and rows, and the drain's clash test. The longest
path into ``m_req_ready`` is the D-stage stop decision, which we accept
because it lets ``m_req_ready`` stay a flop.

The budgets are judged before the route on estimated wires. With the
platform's per-layer values the estimate gives long nets about 1.6 times
less capacitance than the extraction of the route (median over 150 nets
of 0.15 pF and more, ``runs/main17.rst``), and a repair on such estimates
left weak drivers on nets of 2 mm and more that missed by 1.8 ns once
routed (run main11). The tree stage and the global-route stage therefore
estimate with the capacitance taken up by that ratio
(``flow/layer_rc.tcl``), and every repair of slew and capacitance holds
its nets to half of the kit's limits. Placement keeps the platform's
values, since with the calibrated ones the timing-driven placer grew the
logic by a fifth and packed the tag channel (run main13).

Neither estimate sees that no layer runs north to south over an SRAM row:
a net between two channels is routed round a row, at several times its
straight length. On run main32's placement the placement estimate read
+0.02 ns and a global route of the same placement -6.77 ns with ideal
clocks (run f1). The placement stage therefore ends with one more repair
on a global route, with the calibrated values (``flow/place_repair.tcl``):
slew and capacitance first, which took run f1 to -2.94 ns, then setup.

A repair times its new and resized cells where it puts them, and the
legalization after it must not move the rest. In the global-route stage
every legalization therefore holds the cells that have not changed since
the one before. In run main34, which legalized all 45,550 cells after the
stage's setup repair, that legalization (with the reroute after it) cost
3.2 ns, and the final slew and capacitance repair with its legalization
4.1 ns; the stage ended at -9.51 ns. The stage now skips the flow's own
repair (``SKIP_INCREMENTAL_REPAIR=1``) and has no final slew and
capacitance repair: after its last route it repairs setup once and then
hold, each followed by a held legalization
(``flow/post_global_route.tcl``). Held cells leave the new ones fewer
places, so a new cell can still land far from where its repair put it:
in run main35 (main34's tree) the setup repair reached -2.05 ns and its
legalization moved a cell 121.7 um, to -2.63 ns. A second setup round,
which the stage no longer runs, gained 0.017 ns there and 0.035 ns in run
main36. At revision B's density the same moves
reached 322 um (run rd29, -3.26 to -5.55 ns). A held legalization that fails
runs again with the held cells within 10 um and two rows of the changed
ones freed, then with every cell free; on revision B the legalization
after the hold repair failed so, and the second one freed 11,255 cells,
moved cells up to 180 um and left the stage at -7.44 ns (run rd31). Sending such a cell back
and freeing the held cells near it for a second legalization is not in
the flow: on revision B (run rd30) the first clock balance then read
registers up to 6.74 ns (run rd29: 5.01 ns), 4,664 stayed beyond 0.5 ns
of the mean after three passes, and the run was stopped with the cause
not read.

Floorplan
---------

Utilization is the standard-cell area of the frozen netlist, with scan
flops and before repair and clock tree, over the core area less the macro
footprints (951,177 um2). At 47% and the planning estimate of 0.52 mm2 of
cells, the core is 0.951 + 0.52 / 0.47 = 2.06 mm2.

The height is set by the macro stack. From north to south the rows and
channels are:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - row
     - orientation
     - below it
   * - data way 0, flush with the north edge
     - R0, pins south
     - channel 1, at least 75 um: capture and decode of ways 0 and 1
   * - data way 1
     - MX, pins north
     - 8 um, back to back
   * - tag ways 0/1, west aligned
     - R0
     - tag channel, at least 55 um: tag decode and compare
   * - tag ways 2/3, west aligned
     - MX
     - 8 um
   * - data way 2
     - R0
     - channel 2, at least 75 um: ways 2 and 3
   * - data way 3
     - MX
     - 8 um
   * - TCM half 0
     - R0
     - channel 3, at least 75 um: TCM
   * - TCM half 1, flush with the south edge
     - MX
     - 

Six rows of 256x48 macros (118.78 um) and two of 64x64 (64.36 um) are
841.4 um. Three 75 um channels, the 55 um tag channel and three 8 um gaps
add 304 um, so the stack is 1146 um and the core height at least 1150 um.
The outline below leaves 15.07 um of the core height above that stack. It
goes three parts to the tag channel (66.29 um) and one to channel 2
(78.77 um). The tag channel is the narrowest and carries the tag fields
east to the background checker, and channel 2 carries the checker's words
from both columns. Channels 1 and 3 had no overflow at 78.77 um and keep
75 um (runs t1 and t4, ``runs/timing_driven.rst``).
Each SRAM's pin edge faces its channel, so its 39 used outputs land on
capture flops within about 50 um.

Even-word SRAMs form the western column and odd-word SRAMs the eastern
one, 596.48 um each with a 40 um channel between, so the macro field is
1233 um wide. It starts 420 um from the west edge of the core. The west
band holds the request and response registers, lockstep checker,
held-store buffer, merge and AXI master, next to their pins. Corrected
words flow west along the channels. The first floorplan gave the west band
340 um. On the measured outline that band overflowed at the trial global
route (29,683 overflows in run q2 against 10,457 at 420 um in run q3,
``runs/q6.rst``), because its 286,000 um2 of cells did not fit and spilled
into the channels.

Since no vertical wire crosses an SRAM row, a net between two channels has
to turn through the west band, so the RTL gives each channel results of
its own. Channels 1 and 2 each select the hit way among their two ways
(word, check bits, error flags), channel 3 selects the TCM half, and each
gives zero in a byte lane that it does not hold or that a held store
replaces. The three results and the held bytes are then simply ORed in the
west band, and the error flags cover only the words that the request uses.
Only the four hit selects (from the tag channel) and the four way selects
of the background checker enter a data channel from outside the west band.
The held lanes and used words of the request in D and the data pin
registers are repeated for each channel.
Registers that repeat another's value carry the ``keep`` attribute, so
that synthesis does not merge them back into one, and so do the channels'
results, so that it does not fold the OR of the west band into gates of
one channel. The east band and the
area east of the tag macros hold the APB side, background checker and
fault flops.

The outline follows from the cell area of the frozen netlist (see RTL
freeze below). The flow's netlist at ``STORE_ENTRIES = 12``, with scan
flops and before repair, measures 562,295 um2 at the floorplan (run
main32). At 47% that needs 0.951 + 0.562 / 0.47 = 2.15 mm2 of core. At the
stack's 1152.90 um that would be 1.61:1, so the 1.6:1 rule sets the core to
1850.88 x 1160.46 um (1.595:1 on the row grid), and the die with its
margins is 1871.04 x 1183.14 um (2,213,701 um2). The macro field keeps its
place against the north and west edges and ends at x = 1663.04 um, which
leaves an east band of 197.9 um. ``flow/outline.tcl`` derives these figures
from the macros' LEF and ``CELL_AREA_UM2``. The ratio must stay between 1.5
and 1.7.

Keep-outs. Each channel takes a partial blockage at 50% over its whole
length, and so does the space east of the tag rows, which reaches no
channel but the tag channel. That leaves room for the capture and decode
of the channel's SRAMs and keeps out logic that would join two channels
across an SRAM row. With the western 30% of each channel open to the west
band's logic, run main placed the write-data encoders and the ORs of the
channels' results there, and the global route after the tree overflowed
7,286 times, mostly over the SRAM rows. With the keep-outs and a placement
density of 0.70 that fell to 2,180 (run k7, ``runs/channels.rst``), and
with timing-driven placement to 242 (run t1), since the placer then keeps
each timed cone short. The channels still carry about 250 to 400 east-west
nets at any cut, so they stay close to full. The tag channel, the narrowest,
overflowed last, at its two mouths: where its wires fan into the west band
and where they turn into the space east of the tags (run main6). Each end
of the tag channel therefore takes a soft blockage 40 um to either side of
it, which keeps cells out in global placement and leaves the detailed
placer and the repairs free to use it. Inside the channels only every
fourth supply via stack is kept (Power grid). With both, the first global
route after the tree has no overflow (runs z2 and main9,
``runs/timing_driven.rst``).

Pins. West pins, on Metal3 at about 1.9 um pitch, follow the order of the
abutting core pair, north to south: main request then response, shadow
request then response, AXI AW, W, B, AR and R, each bus most significant
bit first. APB, ``irq`` and the fault outputs are on the east edge. Every
north pin (clocks, resets, test) lies over the west band, west of
x = 340 um, so it stays within the western 85% of both revisions and can
be reached past the top macro row, which blocks the north edge from
x = 430 um eastward. The south edge has no pins.

Revision B
~~~~~~~~~~

Revision B removes a full-height strip from the east edge, wide enough to
take the same netlist from 47% to 54%. At the frozen 562,295 um2 that is
0.562 mm2 x (1 / 0.47 - 1 / 0.54) / 1160.46 um = 133.6 um, 7% of the width,
so the revision B core is 1716.96 um wide on the site grid, at the same
height. It is 1.48:1, under the 1.5 to 1.7 of the outline rule, which sets
revision A's outline, from which revision B is cut. West and north pins keep their positions, and east pins keep their
order on the new edge. No cell, macro, halo or route lies in the strip.
The macro field keeps its rows, their order and the 1192.96 um of its two
columns, so the bands, the column gap and the channels share the rest.
When ``CORE_WIDTH`` is set, ``flow/plan.tcl`` gives them the figures
below, and revision A is built exactly as before.

No vertical wire crosses an SRAM row, so a net between two channels turns
through the west band, the column gap or the east band. The tag rows are
784.48 um wide and start at the field's west edge, so they cover the
column gap, which starts 596.48 um into the field. The gap therefore joins
only channels 2 and 3, and north of channel 2 it ends in the 8 um gaps
beside the tag rows. Between channel 1, the tag level and channel 2 only
the bands cross the data rows. Revision A uses its east band for that: on
the guides of its first global route, 455 to 486 nets cross each data row
there, 156 to 214 of which reach beyond the band, against 926 to 1,143 in
the west band and 33 to 68 in the gap (run rc2). Among them are the
write-data nets, each of which drives the pin registers of both channels 1
and 2 (``u_data_array.din_q``), and gates that the placer put in one
channel for loads in another (runs rc1 and rd3).

A vertical strip gives about 3.4 tracks per micrometre on Metal2 and
Metal4 after the route's adjustments. Revision B has 524 um for the bands
and the gap, about 1,800 tracks across a data row, against 658 um and
2,260 tracks in revision A. Cutting the east band alone to 64 um (about
210 tracks) sent 56,000 um2 of its cells and most of its nets into the
west band and over the rows, and the first global route after the tree
overflowed 1,336 times (run rc1, ``runs/revb.rst``). The split is
therefore made where the nets cross:

- The column gap is closed to the back-to-back width, 8 um. North of
  channel 2 it reaches channel 1 and the tag channel only through the
  8 um gaps beside the data rows and the space east of the tags, and it
  carried 33 to 68 nets at each data row in revision A (run rc2). With
  40 um in every row, taken from both bands, the gaps beside the tag rows
  and the bands overflowed instead (run rd2).
- The west band gives up 36 um, to 384 um. Its 1,320 tracks carried up to
  1,200 nets at the tag rows (run rd1), and it held its cells at 0.73 at
  placement.
- The east band keeps the rest, 132 um. It carried 443 to 446 nets across
  data ways 1 and 2, about 97% of its tracks, and overflowed twice (run
  rd1).
- The tag rows start 48 um east of the field's west edge, so that the west
  band is 432 um wide beside them. There it carries most, and the space
  east of the tags, which reaches no channel but the tag channel, has
  tracks to spare. With the tag rows at the field's edge, 128 overflows
  lay over the tag rows and 14 in the west band, and 7 and none with them
  moved east (runs rd6 and rd7).

Channel 2 then becomes the limit. It joins the other channels through
both bands, so the nets between channels 1 and 2 and between 2 and 3 run
along it to a band. In run rd1 it carried 304 to 306 nets at its ends
against about 306 tracks, and its overflow spilled over the rows on either
side (787 of 1,005). Channels 1 and 3 carried at most 258 and 247 of about
291. The figures of revision B are therefore:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - west band, column gap, east band (um)
     - 420.00, 40.00, 197.92
     - 384.00, 8.00, 132.00
   * - tag rows, east of the field's west edge (um)
     - 0
     - 48.00
   * - channel 1, tag channel, channel 2, channel 3 (um)
     - 75.00, 66.29, 78.77, 75.00
     - 69.00, 68.22, 94.84, 63.00
   * - partial blockage in the channels and east of the tags
     - 50%
     - 60%, channel 2 40%
   * - soft blockages at both mouths
     - tag channel
     - tag channel, channel 2

Channels 1 and 3 keep about 6% of their tracks over the most that they
carried in run rd3. The spare height goes two parts to the tag channel
and three to channel 2. Taking another 6 and 4 um from channels 1 and 3
made the route worse, not better (run rd8), so they give no more. The channels are held to 60% because at 50% the
placer raised its target density to 0.83 and filled the west band to 0.79
(runs rc1 and rc5). Channel 2 is held to 40%, so that its added height
brings tracks rather than cells. At 50% it still overflowed 48 times and
spilled 260 more over the rows beside it (run rd7). The north edge is blocked by the top
macro row from x = 394 um of the die eastward, so the north pins, which
end at x = 272 um of the die, still lie over the west band.

With these figures revision B placed at +0.02 ns, and its first global
route after the tree overflowed 180 times, 7 of them in the channels (6 in
channel 2 and 1 in the tag channel, run rd9), against 1,336 and 97 with
revision A's floorplan cut at the east (run rc1) and none in revision A.
Of the rest, 162 lie over the rows, most of them over the tag rows and
the odd half of data ways 1 and 2, where the nets between the space east
of the tags and channels 1 and 2 wait for the east band, and 9 in the east
band. Revision B does not yet meet the target of no overflow in the
channels (``runs/revb.rst``).

Revision B is built by ``make signoff-revb`` and judged by its own
configuration, ``signoff/lsu_revb.toml``, with the same limits, the settings
both revisions share (``signoff/lsu.common.toml``) and supply points on its
own TopMetal1 straps.

Power grid
----------

The grid is Metal1 rails along the standard-cell rows, Metal5 straps, and
TopMetal1 straps that are the block's supply pins. TopMetal2 belongs to
the chip and is not used. The Metal5 straps cross the macros and connect
to their Metal4 supply pins. Because everything that crosses a macro runs
on Metal5, the straps may take at most a sixth of the Metal5 tracks over
the macros. Signals stay on Metal1 to Metal5. Static IR drop must stay
within 3% per rail.

Each Metal1 rail meets every TopMetal1 strap of its net in a via stack,
except inside the channels, where it meets only every fourth one. A
stack's Metal5 and Metal3 landings take four of the 34 horizontal tracks
of a global-route cell row under its strap, and the channels carry the
east-west signals of the macro field. With no stack at all in the
channels, their rails were fed only at the channel ends, about 1,300 um
apart, and dropped 3.27% (run main8). Every fourth strap (302 um) puts a
feed within about 150 um of any point between two kept stacks. The kept
columns are counted from the first strap of each net, which leaves the
densest column of the tag channel (x = 1,150 um) without a stack.

The chip feeds the block from its own TopMetal2 grid, whose pitch is not
known yet. For the drop analysis we take it to cross each full-height
TopMetal1 strap at a sixth, a half and five sixths of its length, and feed
the block at those points only, not along the whole strap.

Clock plan
----------

The ``clk`` tree starts at the north edge of the west band, where the pin
is. The tree builder balances the registers and clock gates, with leaf
clusters of at most 8 sinks (the kit's fanout limit) in two levels and a
buffer at least every 100 um. The 133 clock gates are clustered like
registers, 8 to a buffer within 100 um. With the builder's defaults the
gates formed a tree of their own, whose long branches the register tree
was then padded to match: in run main8 seven buffers in a row ahead of the
register tree, a mean insertion delay of 3.09 ns and register arrivals from
2.65 to 4.02 ns at the slow corner on the routed layout. On the same
placement the changed settings bring the register leaves to 2.33 to 2.85 ns
(mean 2.61 ns) with placement parasitics, against 2.51 to 3.28 ns (runs
ct7 and ct0, ``runs/clock_tree.rst``). ``pclk`` enters over the west band
and is carried east along channel 1 to the APB side.

The leaves are ``sg13g2_buf_4``, the levels between them and the roots
``sg13g2_buf_8``, and each tree's root ``sg13g2_buf_16``. A leaf drives at
most 8 clock pins within 100 um, which a ``sg13g2_buf_4`` does within the
slew target below. The builder's own choice had been ``sg13g2_buf_16``
throughout: 1,518 buffers and 70,909 um2 in run main10, an eighth of the
logic's area, which packed the west band's cells beyond what the router
could clear. With the sizes above the tree's cells take 44,364 um2 (run
main16, ``runs/main17.rst``). The tree stage estimates its wires with the
capacitance that the extraction of the route gives (``flow/layer_rc.tcl``):
1.23 times the platform's value for clock nets, which the global router
routes nearly straight (0.78 times the signal nets' 1.58 at the median over
964 clock nets of run main20d, ``runs/main21.rst``). With 1.58 the builder
balanced long straight nets against an overestimate and their registers
came out of the route up to 0.6 ns early. With 1.23 the mean register
arrival is about 3.0 ns at the slow corner on the tree's estimate (run
tr2).

The targets at every corner are the sign-off limits on the layout: each
register on a port path within 0.5 ns of their mean arrival on ``clk``
(3% of 7.5 ns is less) and 0.6 ns on ``pclk``, and a clock-pin slew of at
most 150 ps at the typical corner.

The builder balances on its estimate, and the route moves the arrivals:
no layer runs north to south over an SRAM row, so a tree net with ends on
two sides of a row is routed round it. In run main20d thirteen such nets
came out at 1.6 to 5.1 times their estimate, and the registers below
them, in channel 1 and the north of the east band, arrived up to 1.03 ns
after the mean, while the tree's estimate had held every register within
0.45 ns of it. The global route sees those detours, and its arrivals
follow the extracted ones (correlation 0.92). The tree is therefore
balanced again at the start of the global-route stage
(``flow/clock_balance.tcl``): the tree is routed globally, estimated with
the clock nets' capacitance, and each subtree whose latest register is at
least 0.1 ns ahead of the target gets delay cells at its input, as high in
the tree as the subtree allows, in three passes. The target is the 98th
percentile of the register arrivals, or 0.45 ns below the latest register
where that is later. Registers that share a net with a later register, so
that no tree cell above them can be padded, are driven as one group by a
buffer at their centre, with the delay cells ahead of it. The SRAM branch is padded by the rise of
the register mean, so that it keeps its lead. On run main21's tree the
three passes took the registers from 2.79 to 4.18 ns (244 beyond 0.5 ns of
their mean) to 3.49 to 4.13 ns (none beyond) with 241 delay cells and 2
on the SRAM branch, padding tree cells only at the 98th percentile (run
main22, global-route estimate), and to 3.56 to 4.13 ns with 255 and 2
with the window and the register groups (run main24). On revision B's
tree, padding tree cells alone left 134 registers beyond 0.5 ns of the
mean after the first pass (run rd20, stopped there), since registers at
2.9 ns shared nets with registers at 4.6 ns; with the groups the three
passes take its registers from 2.88 to 4.64 ns (131 beyond) to 3.88 to
4.68 ns (2 beyond) with 174 delay cells (run rd22). A delay cell that
drove a group from its first register put registers 0.5 ns past the
latest one (run rd21), hence the buffer. The planned insertion delay is therefore about 3.9 ns at the
slow corner on the global route's estimate, and the registers within
0.5 ns of their mean there.

Useful skew, within the port-skew bound, comes last, in the repair round
on the extracted route (``flow/useful_skew.tcl``). The paths that still
miss setup there end mostly on registers that the balanced tree clocks
below the mean: the SRAM input registers behind ``m_req_addr`` and
``u_pipe.rsp_data`` behind the SRAM reads. Each such register's clock pin
gets delay cells, by its setup miss, at most up to 0.3 ns above the
register mean (for a register at a port, above the lower of that mean and
the port registers' mean, which the specification's port skew bounds), and
at most the slack of its own paths less 0.3 ns; registers on one clock net
whose pads lie within the same 0.1 ns share the cells. The cells' delays
run over their nominal values: a padded register came out 0.47 ns above
the mean at the slow corner with a window of 0.35 ns on run main22's final
route, hence 0.3 ns, and in run main29 a port register padded with three
``sg13g2_buf_4`` came out 0.599 ns above the port registers' mean at
sign-off. Each group is therefore timed once its cells are in, and its
last cell comes out again while one of its registers lies more than 0.02
ns past its bound (commit 18f0f75). The rule was first tried on the global route's
estimate, about 0.6 ns more pessimistic than the extraction: there it
padded 465 of 578 failing registers with 1,028 cells, most of them as far
as the window allowed, and moved the worst path from -2.75 to -2.46 ns
only (run main24's global route).

A trunk of region roots, one for each channel and each part of the two
bands, was tried before the tree instead (run tr1): the builder built
each region's tree but did not balance the regions against each other,
and the arrivals spread over 2.9 ns on its own estimate. It is not kept.
Some gated trees still reach registers spread over 600 to 800 um of the
west band (a store-buffer entry's 38 payload flops, for example).

Every ``pclk`` register lies in the east band, and the ``pclk`` reset
synchronizer is moved there after global placement, next to the register
nearest the middle of the others. Left at the ``prst_n`` pin in run main,
the synchronizer stretched the ``pclk`` tree across the block, which put
leaf buffers 700 um from their registers and clocked it 1.34 ns after the
mean. In revision B all 117 ``pclk`` registers are placed in its 132 um
east band too (run rd6), while with revision A's floorplan cut at the east
13 had gone to the space east of the tags (run rc1).
The builder also leaves some leaf buffers of the gated trees 300 to 700 um
from their registers. After the tree each leaf buffer that gives a
register clock pin more than 140 ps of slew at the slow corner moves to the
middle of its loads, and its loads are split over a clone of it if that is
not enough. The sign-off limit of 150 ps, which applies at the typical
corner, is then met at the slow one with placement parasitics. Placement
parasitics do not see the detour of a clock net over an SRAM row, so a
tree buffer that reaches registers beyond a row gets a clone on that side
for the loads there, and only the clone's input crosses. A tree
buffer with more than 8 loads, which the builder leaves where it merges the
levels of a small gated tree, is cloned onto the same input, so that its
branch keeps its depth.

The 14 SRAM clock pins form a branch of their own, which leads the mean
arrival at the register leaves at the slow corner by the lead derived
below. The branch leaves the ``clk`` pin through its own root buffer, runs down the west edge
of the macro field and has one leaf buffer in each channel, between the
clock pins of the SRAMs that face it. Delay cells ahead of its root set the
lead.

The lead is set by the SRAM input hold. At the slow corner the kit's SRAM
view asks for up to 1.10 ns of hold on ``A_DIN`` and ``A_BM`` and 1.0 ns on
``A_ADDR``, at the slews of this tree (0.1 to 0.2 ns on the clock, 0.03 to
0.06 ns on the data). An A-stage flop (``sg13g2_sdfrbpq_1``) changes its
output 0.30 ns after its clock at the least. With the hold uncertainty of
0.05 ns and the 5% early derate on that clock-to-output, the SRAM must be
clocked 1.10 + 0.05 - 0.29 = 0.86 ns before the flop. The two branches share
nothing but the pin, so the 5% derates apply to all of their latency,
about 2.4 ns on the SRAM branch and 3.9 ns on the register leaves with the
tree balanced on the global route (run main22), which adds 0.12 + 0.20 =
0.32 ns. That gives the least lead of 1.18 ns, which the tree stage and the
clock group report hold the layout to. With that lead
the SRAM inputs need little or no hold repair, and the flow's hold repair
takes what is left.

The same lead also serves the read path and stays clear of the hold check
at the capture flops. At the slow corner it adds to the 1.3 ns left between
the SRAM outputs and the capture flops. The lead shrinks with the tree's
delay at the fast corner, to 0.6 ns in run b1, where the SRAM's least clock
to output is 1.85 ns (1.76 ns with the early derate). The capture flops
then keep about 1 ns of hold margin.

The delay cells are chosen with placement parasitics. They go in while
the lead is above 1.20 ns, and a cell that would take it under the least
lead is taken out again and the next smaller one is tried, since a single
cell can take 0.4 ns (1.42 to 1.03 ns in run ck1).

.. list-table:: SRAM branch lead in run b1 (placement parasitics)
   :header-rows: 1

   * - corner
     - register leaves (ns)
     - SRAM clock pins (ns)
     - lead (ns)
   * - slow
     - 2.69
     - 1.56
     - 1.14
   * - typical
     - 1.87
     - 1.09
     - 0.78
   * - fast
     - 1.40
     - 0.81
     - 0.60

RTL freeze
----------

The RTL is frozen at commit 44d8d72. Its last changes make every flop
behind the TCM's pin, row and word registers clear at the ``clk`` edge
(see Clocks and resets), because a ``rst_n`` assertion just before the
edge that loads a TCM drain could write a zero word into another row,
and disable the RTL's assertions while ``rst_n`` is low, since those
flops may still be set at the reset's first edge when the held entries
are already gone.
The ``reset`` run of the testbench, built with the TCM pin registers'
inputs settling 0.3 ns late, reads the whole TCM back after such a reset
and fails without the change. The freeze before it (commit c1b64a6) took
the asynchronous reset off the SRAM pin registers themselves, and made the
reset synchronizers' test-mode multiplexers kit cells.

The frozen netlist with scan flops and before repair measures 561,454 um2
of standard cells at the floorplan (run main34), 841 um2 less than at the
previous freeze (562,295 um2, run main32). Derived from the new area, the
core would be 1.44 um (three sites) narrower. The outline under Floorplan
stays as it was drawn for 562,295 um2, because a smaller netlist only
lowers the utilization (to 46.97%), while the supply points, the pin
tables and revision B's strip all follow the outline.

From here on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit, and it must measure the area again
and move the outline if the area grows by more than the site grid. Placed
timing missed its target by 1.5 to 1.7 ns on the frozen RTL with a
placement that was not timing driven (runs k7 and main2). With timing-driven
placement the same netlist places at -0.11 ns to +0.02 ns (runs t1 and t3,
``runs/timing_driven.rst``), so no RTL change was made for it.

Model-checking results
----------------------

The ordering and replay rules of the held stores are model-checked with two Murphi
models in ``murphi/``. ``lsu_messages.m`` treats every request, shadow check result,
drain, AXI transfer and background-checker action as one atomic message, and lets them
arrive in any order. ``lsu_pipeline.m`` steps stages A, M and D one clock cycle per rule,
with the held-store buffer, the replay queue, the miss handler, the write-through and the
background checker as tables of registers. Both check their rules with assertions in the
step that would break them and with invariants over the whole state. ``murphi/run``
(``make model``) generates each verifier with rumur 2025.02.02, compiles it with
``cc -O2 -mcx16`` and runs it on two threads. It fails on any error, on a run longer than
five minutes and on output it cannot read. It runs outside CI.

Results
~~~~~~~

The figures are from one run of ``murphi/run`` on the files of this change (logs in
``build/murphi/``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Size
     - States
     - Time
     - Result
   * - ``messages_cache``
     - 2 entries, 2 requests in flight, 1 set of 2 ways, 1 line, 2 words or tags in error
     - 4,136,979
     - 152 s
     - no error, liveness holds
   * - ``messages_tcm``
     - as above with the TCM doubleword, no upsets after power-up
     - 3,749,841
     - 133 s
     - no error, liveness holds
   * - ``pipeline``
     - 2 entries, 3 replay entries, 1 set of 1 way, 2 lines, 1 word or tag in error
     - 1,934,279
     - 55 s
     - no error, no deadlock

Each time includes the liveness proof, which takes about two thirds of it in the message
instances.

The message model
~~~~~~~~~~~~~~~~~

A request enters with its entry and age, gets its shadow check result in request order
before its D pass, and leaves in request order. The D pass looks up the tags, merges the
youngest older held byte of each byte over the SRAM word, and either answers, records the
store's way and merged words, or opens a miss. Drains, write-throughs (AW and W, then B),
the fill (AR, critical beat, second beat) and the background checker's read and
write-back then interleave freely with new requests and with upsets of tags and words.
Every message is checked against the state that receives it, so a B, an R beat or a check
result that no state waits for is an error.

It checks ownership (an entry is freed once, only after its array write and B, or at a
mismatch, and never before an older entry of its doubleword), data (every byte a load
returns is the youngest value in program order, the cache holds no stale word once fills
and drains are done, memory holds every store, no line is valid in two ways), order (the
fill waits for every older store and every write-through, no write is started after a
mismatch, a started write-through completes), and deadlock (from every state all requests
can be answered and all entries freed, also after a mismatch).

It leaves out the following:

* more lines than ways, so the pseudo-LRU victim among valid ways is never used
* AW and W as separate handshakes (the slave takes both at once) and SLVERR on a B
* upsets while a request or a fill is open, and upsets of the TCM after power-up
* data in bytes other than byte 0 (the other bytes carry only their words' check bits)
* stores other than byte 0, byte 1, word 0 or word 1, and loads other than the
  doubleword or byte 0
* reset in mid-traffic (only the sweep after power-up)
* the shadow response path and the APB registers

The pipeline model
~~~~~~~~~~~~~~~~~~

Each rule firing is one cycle with its inputs: a request or an upset, whether the oldest
checked store may drain, the AXI slave's action and whether the background checker may
read. A store is written into the buffer at its acceptance edge, is checked two edges
later, reads the SRAM at the A-to-M edge and has its matched bytes registered at the
M-to-D edge. A stop at D cancels the requests in M and A and the one accepted at the same
edge into the replay queue. The miss handler then waits for the older stores and the
write-throughs, writes the victim's tag invalid, takes two beats, writes the tag and
replays. The drain uses any cycle in which the A stage reads no data SRAM, so every drain
position between a younger request's M and D is reached. The background checker reads in
an idle cycle, judges two cycles later and writes back in a later idle cycle.

It checks the load data and the store's merged word against program order (R7), the
dropping of a stale background write-back (R2), the fill order, that no accepted request
is lost, that no line is stale once fills and drains are done, and that memory holds every
store. Rumur's deadlock check covers the states in which nothing can move.

It leaves out the following:

* a second way (the message model covers victims and lines in two ways)
* stores to the second line, a second data word, data in byte 1
* a lockstep mismatch (the message model covers it)
* the TCM
* a liveness proof, which took about 160 s on its own, so a count of unanswered requests
  stands in for it
* background reads of rows without an error, which change nothing
* responses after D: R, S1 and S2 only delay what D produced

With two entries the ready rule holds every request while both entries are held, so a
request never matches two entries in this model. The youngest-byte select over two
entries is covered by the message model, which accepts loads while the buffer is full.

Rules for the RTL
~~~~~~~~~~~~~~~~~

The architecture leaves the following open. The models fix them, and the RTL must follow
them.

1. A request's shadow check result, two edges after acceptance, always comes before its
   D pass records anything. Both models rely on this order.
2. An entry is freed in the cycle its last write is done (array write and B, or the D
   pass of a store that writes nothing), but never while an older entry of the same
   doubleword is held. A store that is written through only (a store miss, or a line
   dropped for an uncorrectable word) can finish before an older store to the same bytes
   has drained, and forwarding would then return the older byte.
3. Drains are made in age order, and so are write-through starts. A write-through starts
   once the store is checked and its D pass is done, independently of its array write.
   With one AXI ID the B responses return in that order.
4. An age taken at acceptance must not include an entry freed at the same edge, because
   a younger store can take that entry at the next edge.
5. After a lockstep mismatch a store's D pass records nothing in the buffer. Its entry
   was retired at its check result and can be reallocated at the very edge of the record.
6. An entry kept after a mismatch for its started write-through completes AW, W and B but
   makes no array write, and is freed at its B. Until ``rst_n`` the array may then lack a
   store that memory holds, which the sweep clears.
7. For the fill rule a write-through is open from the cycle AWVALID or WVALID is asserted
   until its B, not only while B is owed.
8. A missing load is answered from the critical beat, with ``m_rsp_err`` if that beat is
   not OKAY. An error on a later beat only prevents the allocation.
9. A load that misses is filled even when older held stores supply every byte it reads.
10. A load acts on a word's ECC result only if it selects a byte of that word that no older
    held store supplies. A word the load selects no byte of is not judged.
11. After an uncorrectable tag, the failing request waits in the miss handler and is
    reissued ahead of the three replay entries, for loads and stores alike. Any way of the
    set counts, an invalid one too.
12. A cache store whose partly covered word is uncorrectable stops at D like a miss. The
    line's tag is written invalid in the next cycle, the store is answered without error
    and written through only, and the requests behind it are replayed.
13. A held store's bytes are forwarded until its entry is freed, also when it failed on an
    uncorrectable TCM word. A load accepted while such a store is held may return its byte
    or ``m_rsp_err``. Later loads of its bytes get ``m_rsp_err`` until a whole-word store.
14. The background checker's pending write-back or invalidation is dropped by any write to
    its row (fill, drain, sweep, and the miss handler's invalidations). A write counts from
    the edge of the read, two cycles before the action is decided, not from the edge at
    which it is decided.
15. A tag invalidation during a fill (by the background checker, after an upset of the
    victim's tag) writes the tag only. The beats already written and the fill's final tag
    write stand.
16. ``m_req_ready`` is low in the cycle after a stop at D, while the miss handler is busy
    or replay entries remain, and whenever no entry will be free after the current edge.

Broken variants
~~~~~~~~~~~~~~~

``murphi/run --broken`` checks 41 variants, each with one rule broken by a constant or by
an edit of a copy under ``build/murphi/broken/``, on one thread so that each finds the same
counterexample every time. Each fails on the check below, so every assertion, invariant
and the liveness property has been seen to fail once. The shipped models pass.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Model
     - Check that fails
   * - held stores not retired after a mismatch (R1)
     - messages
     - liveness, and rumur's deadlock check
   * - started write-through dropped at a mismatch (rule 3)
     - messages
     - started write-through abandoned; B with no write-through waiting
   * - entry freed at AW and W, before B
     - both
     - entry freed before its writes were done; B with no write-through waiting
   * - entries freed out of age order (rule 2 above)
     - both
     - entry freed before an older store; load returned a stale byte
   * - retired entry not told to its request
     - messages
     - entry freed twice
   * - check result applied twice
     - messages
     - check result for an entry that does not wait for one
   * - D pass records into a retired entry
     - messages
     - D pass recorded into an entry that is no longer its own
   * - fill without waiting for drains and B
     - both
     - fill issued before every older store drained; no stale line
   * - uncorrectable tag taken as a miss into its way (rule 2)
     - messages
     - no stale line
   * - victim not the failing way (R4)
     - messages
     - a line is valid in one way at most
   * - tag written after a failed beat (R6)
     - messages
     - no stale line
   * - ECC acted on for words fully covered by held bytes (rule 1)
     - messages
     - uncorrectable word acted on (cache); uncorrectable word reported (TCM)
   * - loads judge covered words (rule 1)
     - messages
     - load error on bytes whose values are known
   * - stores read untouched words (R5)
     - messages
     - uncorrectable word reported
   * - background write-back not dropped (R2)
     - both
     - write-back made an invalidated way valid again; no stale line
   * - no tag sweep after reset
     - messages
     - a line is valid in one way at most
   * - oldest held byte forwarded
     - messages
     - load returned a stale byte
   * - drain or write-through after a mismatch
     - messages
     - array written after a lockstep mismatch; write-through started after a lockstep
       mismatch
   * - fill ended at the critical beat; missing load answered at D
     - both
     - R beat with no fill waiting; critical beat with no load waiting
   * - no write-through
     - both
     - memory holds every store
   * - match at D instead of registered at the end of M (R7)
     - pipeline
     - load returned a stale byte from the array
   * - match over all valid entries instead of older ones (R7)
     - pipeline
     - load returned a stale byte from the held stores
   * - age taken at acceptance keeps an entry freed at that edge
     - pipeline
     - load returned a stale byte from the held stores
   * - store merge without the registered held bytes
     - pipeline
     - store merged a stale byte
   * - request accepted at the stopping edge not replayed
     - pipeline
     - every accepted request is in a stage, the replay queue or the miss handler
   * - two replay entries
     - pipeline
     - replay queue overflow

Counterexamples for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below was found by a model, either on a shipped rule while the
models were written or on a broken variant. Each is a directed test of the testbench.
Lines A and B share one set, and "cached" means A was filled by an earlier load.

1. Free order. Cached A with a double-bit error in word 1. A byte store S0 to byte 0 hits
   and waits for its drain while back-to-back loads of another set keep the data SRAMs
   busy. The background checker reads A's row, finds word 1 uncorrectable and invalidates
   A. A byte store S1 of a new value to byte 0 misses and is written through only, and its
   B arrives before S0's drain. A load of A must return S1's byte, and S1's entry must not
   be freed before S0's. The models reached the same state through a byte store whose
   partly covered word was uncorrectable, which also invalidates A.
2. Age at a freeing edge. A byte store S0 (value 0) to uncached A, written through only. A
   load L1 of A two cycles later misses. A load L2 of A is accepted at the edge at which
   S0's B arrives and S0's entry is freed, and L1's miss cancels L2 into the replay queue.
   The first request after the fill is a byte store S1 (value 1) to the same byte, which
   takes S0's old entry. L2 must return 0.
3. Drain after a mismatch. A byte store S to cached A, with its drain held back by
   back-to-back loads of another set until its write-through has started. A later request
   mismatches. AW, W and B of S must complete, S must make no array write, and its entry
   must be freed at the B.
4. Failing TCM store. A double-bit error in a TCM word, a byte store S to it (``m_rsp_err``,
   ``fault_uncorrectable``, nothing written) and a load of the same byte one cycle later
   (S's byte or ``m_rsp_err``). A load of the byte a few cycles later must get
   ``m_rsp_err``.
5. Tag upset during a fill. A load miss of A into an invalid way, with a double-bit error
   injected into the write that invalidates the victim's tag, and the background checker
   reading the row between the beats. A load of A after the fill must hit with memory's
   data.
6. Lockstep mismatch (R1). A byte store to A, then a load of A whose shadow copy differs,
   then a load that misses and more stores. Every request is answered, nothing is written
   on AXI or into the arrays after the mismatch, and every entry is freed.
7. Started write-through (rule 3). Two byte stores to uncached A on consecutive cycles,
   with AWREADY and WREADY low when the first one's AWVALID and WVALID rise, and the second
   store's shadow copy different. AW, W and B of the first store complete, no AW is sent
   for the second, and later requests are answered.
8. Fill order. A byte store to uncached A and a load of A in the next cycle, with the slave
   holding AWREADY, WREADY and B for several cycles. No AR may appear before the store's B,
   the load returns the new byte, and a second load hits with it.
9. Uncorrectable tag in another way (rule 2). Cached A and a double-bit error in the tag of
   an invalid way of the set, then a byte store to A. That way is written invalid, the
   lookup repeated, the store hits A's way and drains there, and a later load returns the
   new byte with no fill.
10. Data error in a hit way (R4). Cached A with a double-bit error in word 0, then a load of
    A. A is refilled into the same way and no other way of the set holds A.
11. Fill errors (R6). A load miss of A with SLVERR on all beats, then on each beat alone.
    ``m_rsp_err`` comes only when the critical beat failed, the tag stays invalid, and the
    next load of A misses again.
12. Covered words (rule 1). A fill of A with a double-bit error injected into word 0, a word
    store to word 0 and a byte store to one byte of it on the next cycle. Neither acts on
    the error, both drain, and a load returns the stored bytes without a refill. The same
    in the TCM: no ``m_rsp_err``, and a byte load of the word right after the word store
    returns its byte without ``m_rsp_err``.
13. Untouched words (R5). A TCM doubleword with double-bit errors in both words, then a
    word store to word 0. No ``m_rsp_err`` and no ``fault_uncorrectable``.
14. Stale write-back after a drain (R2). The background checker on, cached A with a
    single-bit error in word 0, and a byte store to A. The checker reads the row after the
    store's D pass and before its drain. Its write-back is dropped, and a load of A returns
    the store's byte.
15. Stale write-back after a fill (R2). A single-bit error in A's tag, the checker reading
    A's row, then a load miss of B filled into A's way. The tag write-back is dropped, B
    hits with B's data, and A misses.
16. Held byte freed between M and D (R7). A byte store S to cached A, and a load of A three
    cycles later, with S's B returned so that S drains and is freed at the end of the
    load's M cycle. The load returns S's byte.
17. Merge of an older held byte (R7). Byte stores to byte 0 and byte 1 of one word of
    cached A on consecutive cycles, with the drain forced into each cycle between them.
    The word holds both bytes.
18. Younger store in the buffer. A load of uncached A and, on the next cycle, a byte store
    to A. The load returns the old byte.
19. Replay of the accepted request. Two loads of uncached A, the second accepted at the
    edge at which the first misses. Both are answered, in order.
20. Record after a mismatch. A store whose shadow copy differs, and a store accepted so
    that it takes the first one's freed entry at the edge of the first one's D record. A
    bench assertion on the buffer: the first store's pass writes nothing into the entry.

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

The RTL keeps three of the rules in a stricter form. Drains and write-throughs go out
from one head (rule 3), so a write-through also waits for the drain of the store ahead of
it. A store's entry is freed only after its own pass has been recorded, after a mismatch
too (rule 5), so the record always lands in the store's own entry and can never reach a
younger store that took it. A TCM store that writes nothing is freed at its turn as head
(rule 2), which puts all TCM entries in age order.

The rules that the testbench cannot see from the ports are checked by assertions in the
RTL, which the testbench build runs (Verilator ``--assert``).

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - assertion
     - module
     - checks
   * - ``free_in_order``
     - ``lsu_store_buffer``
     - an entry freed as done leaves no older entry of its doubleword held (rule 2);
       retirement after a mismatch is left out
   * - ``free_after_record``
     - ``lsu_store_buffer``
     - an entry is freed only after its own pass is recorded (counterexample 20)
   * - ``record_into_own``
     - ``lsu_store_buffer``
     - a pass is recorded only into an entry that is held, checked and not yet recorded
       (rule 1, counterexample 20)
   * - ``older_in_a``, ``older_in_m``, ``older_in_d``, ``older_in_queue``, ``older_in_miss``
     - ``lsu_pipe``
     - every set of older entries, from acceptance to D, the replay queue and the miss
       unit, names held entries only, so an entry freed at an edge is out of every set
       taken at that edge (rule 4)

Each assertion was seen to fail on a copy of the RTL with its rule broken: the age of a
request keeping an entry freed at that edge (in A, M, D, the replay queue and the miss
unit, one copy each), an entry retired at its check result before its record, a store's
pass recorded on its first pass after an uncorrectable tag as well as on its repeat, and
a failing TCM store freed at its pass. The last two need a byte store that meets an
uncorrectable tag in another way of its set, and a failing TCM store behind a held store
to its doubleword. The testbench's own runs reach neither case yet, so there these two
assertions watch only the ordinary traffic.
