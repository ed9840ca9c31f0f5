Celandine LSU: interface
========================

The LSU executes the main core's loads and stores against an 8 KB four-way
write-through data cache and a 4 KB data TCM, and checks the shadow core,
which repeats every main-core request exactly two cycles later. This page
gives everything that can be seen at the ports and registers. The pipeline
and the reasons behind each rule are in the specification (plan.rst).

Throughout, "edge n" is a rising edge of ``clk`` and a request is accepted
at edge 0 when ``m_req_valid`` and ``m_req_ready`` are both high there. A
"doubleword" is the 8-byte-aligned unit named by ``m_req_addr[31:3]``, and
a "word" is one of its two 32-bit halves (word 0 holds bytes 0 to 3).

Ports
-----

Every output comes from a flop, except the constant AXI attributes
(``LEN``, ``SIZE``, ``BURST``, ``CACHE``, ``PROT``, ``WLAST``), which are
tied. ``scan_out`` is tied low in the RTL and comes from the last flop of
its chain, through a buffer, in the layout. ``N`` is the parameter ``STORE_ENTRIES``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 6 65

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - 133.33 MHz clock of everything but the APB side
   * - ``pclk``
     - 1
     - in
     - 
     - 50 MHz APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the ``clk`` side, active low
   * - ``prst_n``
     - 1
     - in
     - async
     - reset of the ``pclk`` side, active low
   * - ``m_req_valid``
     - 1
     - in
     - clk
     - main core request valid
   * - ``m_req_ready``
     - 1
     - out
     - clk
     - the LSU takes a request at this edge
   * - ``m_req_addr``
     - 32
     - in
     - clk
     - byte address; bits 2:0 are ignored except by the lockstep compare
   * - ``m_req_we``
     - 1
     - in
     - clk
     - 1 for a store, 0 for a load
   * - ``m_req_be``
     - 8
     - in
     - clk
     - byte enables of the doubleword, bit i for byte lane i
   * - ``m_req_wdata``
     - 64
     - in
     - clk
     - store data, byte lane i in bits 8i+7:8i
   * - ``m_rsp_valid``
     - 1
     - out
     - clk
     - one cycle per accepted request, in acceptance order
   * - ``m_rsp_rdata``
     - 64
     - out
     - clk
     - load data; zero for stores and error responses; undefined while
       ``m_rsp_valid`` is low
   * - ``m_rsp_err``
     - 1
     - out
     - clk
     - the access failed (see Errors and faults)
   * - ``s_req_valid``, ``s_req_addr``, ``s_req_we``, ``s_req_be``, ``s_req_wdata``
     - 1, 32, 1, 8, 64
     - in
     - clk
     - shadow core request, compared with the main request of two cycles earlier
   * - ``s_req_ready``
     - 1
     - out
     - clk
     - ``m_req_ready`` of two cycles earlier
   * - ``s_rsp_valid``, ``s_rsp_rdata``, ``s_rsp_err``
     - 1, 64, 1
     - out
     - clk
     - ``m_rsp_*`` of two cycles earlier
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 256 pins
     - 
     - clk
     - AXI4 master, 64-bit data, one ID (not brought out); see AXI4 master
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - transfer completes at this edge
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - transfer failed (unmapped offset, or the ``clk`` side is in reset)
   * - ``irq``
     - 1
     - out
     - pclk
     - level interrupt, OR of the enabled STATUS bits
   * - ``fault_lockstep``
     - 1
     - out
     - clk
     - a shadow request differed from the main request; held until ``rst_n``
   * - ``fault_uncorrectable``
     - 1
     - out
     - clk
     - wrong data reached a core or a TCM word was lost; held until ``rst_n``
   * - ``fault_correctable``
     - 1
     - out
     - clk
     - high for one cycle per corrected or recovered memory error
   * - ``test_mode``
     - 1
     - in
     - 
     - 1 in scan: the reset synchronizers are bypassed; 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, also the test enable of every clock gate; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - 
     - scan chains 0 to 6 on ``clk``, 7 on ``pclk``, stitched after placement; ``scan_out`` is low in the RTL

AXI4 pins: ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``,
``axi_awburst[1:0]``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``,
``axi_awvalid``, ``axi_awready``, ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``,
``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``,
``axi_bvalid``, ``axi_bready``, the same ``axi_ar*`` set as ``axi_aw*``, and
``axi_rdata[63:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``,
``axi_rready``.

Main core port
--------------

A request is transferred at an edge where ``m_req_valid`` and
``m_req_ready`` are both high. The core may change or drop a request that
has not been taken. Every accepted request gets exactly one response, and
responses come in acceptance order. ``m_rsp_valid`` has no ready: the core
must take the response in the cycle it is given.

Addresses ``TCM_BASE`` to ``TCM_BASE + 0xFFF`` (parameter, default
``32'h2000_0000``) are the TCM. Every other address is cacheable memory
behind the AXI4 port.

A load returns the whole doubleword. Bytes whose ``m_req_be`` bit is set are
exact. The other bytes are unspecified and must not be checked. A store
writes the bytes whose ``m_req_be`` bit is set, and its response has
``m_rsp_rdata`` zero. A request with ``m_req_be`` zero is legal and changes
nothing (a cacheable store is still sent on AXI with ``WSTRB`` zero). A load
with ``m_req_be`` zero is handled like any load, so a miss fills the line.

Latency. A load or store that hits the cache or goes to the TCM is answered
with ``m_rsp_valid`` high in the cycle from edge 3 to edge 4, so the core
samples it at edge 4. Back to back load hits give one response per cycle
(1.0667 GB/s). Stores get their response at the same latency, before they
are written. A store holds its held-store entry for 7 cycles (TCM) or until
its B response (cacheable), so stores stream at one per cycle only while
the N entries cover that time. At N = 6 a stream of whole-doubleword TCM
stores is accepted at 6 in 7 cycles.

``m_req_ready`` is a flop and is low in these cycles:

- during ``rst_n`` and the tag sweep after it (see Reset);
- from edge 3 of a request that stops in the cache (a load miss, an
  uncorrectable cache error, see below) until the requests behind it have
  been reissued;
- after an edge at which no held-store entry is left free, until one is
  freed. Every accepted store takes one of the N entries until it has been
  written (array and AXI) or retired.

Stopped requests. When a cache request stops at edge 3, the up to three
requests accepted at edges 1, 2 and 3 are cancelled and reissued in order
after the stopped request has been handled. They keep their order and
their responses come after the stopped request's own. The core sees only a
longer gap in ``m_rsp_valid`` and ``m_req_ready`` low from edge 3 until
the last reissue has been started.

Shadow core port
----------------

The shadow core repeats each main request exactly two cycles later:
``s_req_*`` in the cycle from edge t+1 to edge t+2 must equal ``m_req_*``
in the cycle from edge t-1 to edge t, whether or not the main request was
accepted. ``s_req_ready`` and every ``s_rsp_*`` output are exactly the main
port's values two cycles earlier (``s_rsp_valid`` for a request accepted at
edge 0 is high from edge 5 to edge 6). The LSU never executes a shadow
request.

Mismatch. The main request sampled at edge t is compared with the shadow
request sampled at edge t+2. There is a mismatch when ``s_req_valid``
differs from ``m_req_valid``, or when ``m_req_valid`` was high and any of
``addr`` (all 32 bits), ``we``, ``be`` or ``wdata`` (all 64 bits, also for
loads) differs. Fields are not compared when ``m_req_valid`` was low.
Every mismatching cycle counts once in LOCKSTEP_COUNT, and
``fault_lockstep`` is high from edge t+4 until ``rst_n``.

When ``rst_n`` is sampled high at edge 0, the first main request compared
is the one sampled at edge 2, and the shadow requests sampled at edges 2
and 3 are not compared, because the main requests that they repeat were
presented while the ``clk`` side was still in reset.

After the first mismatch:

- a store whose own comparison failed is never written, in the array, the
  TCM or on AXI;
- every held store, and every later store once it has been compared and
  has had its own pass through the pipeline, is retired without any write
  and its entry freed;
- a write-through whose ``AWVALID`` or ``WVALID`` was already asserted
  completes its AW, W and B transfers; no new write-through starts and no
  held store writes the array or the TCM until ``rst_n``;
- loads, fills and store responses carry on, so neither core hangs.

Stores checked equal before the mismatch may or may not have been written
by then: that order is free and depends on drain timing.

AXI4 master
-----------

One ID. Reads are 4-beat wrapping line fills, writes are single-beat
write-throughs. The master never withdraws an asserted ``AWVALID``,
``WVALID`` or ``ARVALID``.

.. list-table::
   :header-rows: 1

   * - field
     - line fill (AR)
     - write-through (AW, W)
   * - address
     - ``{addr[31:3], 3'b000}``, the missing doubleword first
     - ``{addr[31:3], 3'b000}``
   * - ``LEN``, ``SIZE``, ``BURST``
     - 3, 3 (8 bytes), 2'b10 (WRAP)
     - 0, 3, 2'b01 (INCR)
   * - ``CACHE``, ``PROT``
     - 4'b0011, 3'b000
     - 4'b0011, 3'b000
   * - data
     - 4 beats, the missing doubleword first
     - ``WDATA`` bytes under ``WSTRB`` are the store's; the others are unspecified
   * - strobes
     - 
     - ``WSTRB`` = ``m_req_be`` of the store, ``WLAST`` = 1

``AWVALID`` and ``WVALID`` rise together for each write-through and fall
independently at their handshakes. Write-throughs are sent in acceptance
order and several may be outstanding. ``BREADY`` is high whenever the clk
side is out of reset. ``RREADY`` is high from the AR handshake until the
last beat, and beats are taken in every cycle. At most one fill is
outstanding. TCM stores never reach AXI. The fourth beat ends the fill. A
beat whose ``RLAST`` is not set exactly on the fourth beat is treated like
a beat with an error response.

A fill starts (``ARVALID`` rises) only after every store accepted before
the missing load has been written or retired and every write-through that
has started has received its B response, since AXI does not order a read
behind a write.

A ``BRESP`` other than OKAY sets STATUS.WRITE_ERROR (and ``irq`` if
enabled) and counts in WRITE_ERROR_COUNT; the store is freed as usual.
Fill errors are under Errors and faults.

Ordering
--------

Wherever two requests or events meet on one address or resource the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - load after store
     - A load returns every byte of every store accepted before it,
       including a store accepted at the edge before, whether that store is
       held, drained or written through. A store accepted after the load is
       never seen. After a lockstep mismatch a retired store is no longer
       seen once its entry has been freed.
   * - store after store
     - Bytes of the later store win. Array and TCM writes and AXI
       write-throughs happen in acceptance order.
   * - drain against load
     - Not visible: a load sees the same bytes whether an older store is
       held or already written.
   * - fill against held store
     - The fill waits for every older store (see AXI4 master). Stores
       accepted after the missing load are reissued after the fill, so a
       store to the filled line hits it and writes it.
   * - store miss
     - No allocation. The store is written through only.
   * - load after a failing TCM store
     - A TCM store that gets ``m_rsp_err`` writes nothing, but its entry
       stays held until every older store has been written, and its bytes
       are forwarded until then. A load of those bytes accepted meanwhile
       may return them or ``m_rsp_err``: that order is free. A later load
       that takes a byte of the word from the SRAM gets ``m_rsp_err`` until
       the word is written whole.
   * - background read against store and fill
     - Not visible to the cores. The checker never reads a row whose set
       (``addr[10:5]``) has a held store not yet compared with the shadow,
       and it drops a pending write-back if any write reaches that set
       after its read.
   * - lockstep mismatch against held stores
     - See Shadow core port. Which earlier checked stores were written
       before the mismatch is free.
   * - two accesses in one cycle
     - Cannot happen: one request is accepted per edge.
   * - APB write against a clk-side event in the same cycle
     - A STATUS bit that is set and cleared in the same cycle stays set. A
       counter that is cleared and incremented in the same cycle becomes 0.
       Otherwise the write takes effect at one ``clk`` edge between the
       setup phase and the completion of the transfer, and the order
       against events near that edge is free.
   * - APB read of a counter or STATUS
     - The value is taken at one ``clk`` edge between the setup phase and
       the completion of the transfer.
   * - injection against writes
     - An armed injection goes into the first write of its target that the
       SRAM samples two or more ``clk`` edges after the edge at which the
       arming takes effect.

Errors and faults
-----------------

Data and TCM words are stored with 7 check bits and tag fields with 6
(Hsiao SEC-DED, defined in plan.rst). A load uses a word when it takes at
least one byte under its ``m_req_be`` from the SRAM rather than from a held
store. A store uses a word when its strobes cover the word in part and at
least one uncovered byte is not supplied by an older held store. An ECC
error in a word that is not used is ignored by that access (the background
checker finds it later). A store of whole words never reads them, so
software can clear TCM that holds power-up contents with word or
doubleword stores and read it back without any error. A load of a TCM word
whose bytes all come from held stores succeeds whatever the SRAM holds, and
a byte store onto such a word is not lost.

.. list-table::
   :header-rows: 1
   :widths: 30 28 17 25

   * - event
     - outcome
     - fault output
     - counted in
   * - single-bit error in a used data or TCM word, or in any tag field read
       by a cache access (a TCM access reads no tags)
     - corrected data returned and used
     - ``fault_correctable``
     - CORRECTED_COUNT
   * - uncorrectable tag field in any way of a cache access
     - failing ways written invalid, the access repeated once; if the
       repeat fails again, that way is treated as a miss and is the victim.
       A repeat that meets the failing field again counts again, also when
       the access hits another way. That access is answered from the way
       it hits, and the failing way is left as it is
     - ``fault_correctable``
     - RECOVERED_COUNT
   * - uncorrectable used word of the hit way, cache load
     - line refilled into the same way; data from memory
     - ``fault_correctable``
     - RECOVERED_COUNT
   * - uncorrectable used word of the hit way, cache store
     - line invalidated, store written through only; normal response
     - ``fault_correctable``
     - RECOVERED_COUNT
   * - uncorrectable used word, TCM load
     - ``m_rsp_err`` = 1, ``m_rsp_rdata`` = 0
     - ``fault_uncorrectable``
     - UNCORRECTABLE_COUNT
   * - uncorrectable used word, TCM store
     - ``m_rsp_err`` = 1; nothing is written
     - ``fault_uncorrectable``
     - UNCORRECTABLE_COUNT
   * - fill beat with ``RRESP`` not OKAY
     - line not allocated (victim left invalid); ``m_rsp_err`` = 1 and
       data 0 if it was the first beat, else the load gets the first beat
     - none
     - FILL_ERROR_COUNT, STATUS.FILL_ERROR
   * - ``BRESP`` not OKAY
     - none on the core ports
     - none
     - WRITE_ERROR_COUNT, STATUS.WRITE_ERROR
   * - check-bit error in the response register (main port)
     - the core has the data already
     - ``fault_uncorrectable``
     - UNCORRECTABLE_COUNT
   * - check-bit error at the end of the shadow delay line
     - the shadow core has the data already
     - ``fault_uncorrectable``
     - UNCORRECTABLE_COUNT
   * - background read: single-bit error
     - written back corrected in a later idle cycle
     - ``fault_correctable``
     - BG_CORRECTED_COUNT
   * - background read: uncorrectable
     - that way invalidated in a later idle cycle
     - ``fault_correctable``
     - BG_UNCORRECTABLE_COUNT

A TCM load with one correctable and one uncorrectable used word counts in
both CORRECTED_COUNT and UNCORRECTABLE_COUNT, gives one
``fault_correctable`` cycle and the error response, and is captured with
UNCORRECTABLE 1.

``fault_correctable`` is high for one cycle per pass through the D stage
that corrected or recovered anything, so one access with several
correctable words gives one cycle. For an access accepted at edge 0 that
cycle is edge 4 to edge 5. A TCM uncorrectable word raises
``fault_uncorrectable`` at edge 4, an error in the response register at
edge 5 and an error at the end of the delay line at edge 7 (all relative
to the acceptance of the request). A miss after a cache error is counted
once per pass, so a repeated access may count twice. A pass squashed behind
a stop counts nothing; the request counts on its reissue.

Each response carries 14 check bits (7 per word) computed from the data
before the response register. They are checked at the main port and again
after the two-cycle delay, so an upset in either place is detected rather
than reaching both cores alike. The check bits are not brought out.

The background checker counts at most one correctable and one
uncorrectable event per read, and writes back at most one way per read
(the lowest way with a correctable error); other ways are found again on
the next pass over the row. Data words are judged only in ways whose tag
is valid; tag fields are judged in every way.

APB registers
-------------

APB3 without ``PPROT`` or ``PSTRB``. Offsets are in bytes. PARAM and
IRQ_ENABLE are held on the ``pclk`` side and complete with no wait state,
except after ``prst_n`` (see Reset).
Every other register is held on the ``clk`` side. A transfer to one of
them is carried across by a handshake and ``apb_pready`` stays low for up
to 12 ``pclk`` cycles (at 133.33 and 50 MHz). Unmapped offsets complete at
once with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. While the ``clk``
side is in reset, and for a few cycles after it, transfers to the
``clk``-side registers complete with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 and have no effect. Reserved bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 8 10 38

   * - offset
     - register / field
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - PARAM.STORE_ENTRIES
     - 3:0
     - RO
     - N
     - number of held-store entries
   * - 
     - PARAM.TCM_BASE
     - 31:12
     - RO
     - ``TCM_BASE[31:12]``
     - TCM window base
   * - 0x004
     - IRQ_ENABLE
     - 8:0
     - RW
     - 0
     - bit i enables STATUS bit i onto ``irq``
   * - 0x008
     - STATUS.CORRECTED
     - 0
     - W1C
     - 0
     - a correctable error was corrected by an access
   * - 
     - STATUS.RECOVERED
     - 1
     - W1C
     - 0
     - an uncorrectable cache error was recovered by refill or invalidation
   * - 
     - STATUS.UNCORRECTABLE
     - 2
     - RO
     - 0
     - copy of ``fault_uncorrectable``
   * - 
     - STATUS.LOCKSTEP
     - 3
     - RO
     - 0
     - copy of ``fault_lockstep``
   * - 
     - STATUS.WRITE_ERROR
     - 4
     - W1C
     - 0
     - a write-through got ``BRESP`` other than OKAY
   * - 
     - STATUS.FILL_ERROR
     - 5
     - W1C
     - 0
     - a fill beat got ``RRESP`` other than OKAY
   * - 
     - STATUS.BG_ERROR
     - 6
     - W1C
     - 0
     - the background checker found an error
   * - 
     - STATUS.CAPTURE
     - 7
     - RO
     - 0
     - ERROR_ADDRESS and ERROR_INFO hold a capture
   * - 
     - STATUS.INJECT_PENDING
     - 8
     - RO
     - 0
     - an injection is armed and not yet used
   * - 0x00C
     - BG_CONTROL.ENABLE
     - 0
     - RW
     - 0
     - background checker on
   * - 
     - BG_CONTROL.INTERVAL
     - 31:16
     - RW
     - 0
     - accepted requests counted from one background read before the next
       may start (0: no wait; see the cadence below). The count runs up to
       INTERVAL whether ENABLE is set or not, and restarts at each read and
       at ``rst_n``, so the first read after ENABLE may come at once
   * - 0x010
     - INJECT.TARGET
     - 2:0
     - RW
     - 0
     - 0 none (a write disarms), 1 data array, 2 tag array, 3 TCM,
       4 response register, 5 shadow delay line; 6 and 7 act as 0 and
       read back as written
   * - 
     - INJECT.DOUBLE
     - 3
     - RW
     - 0
     - flip the second bit too (targets 1 to 3 only)
   * - 
     - INJECT.FIRST_BIT
     - 14:8
     - RW
     - 0
     - index of the first bit to flip
   * - 
     - INJECT.SECOND_BIT
     - 22:16
     - RW
     - 0
     - index of the second bit to flip; equal to FIRST_BIT, that bit flips
       once
   * - 
     - INJECT.PENDING
     - 31
     - RO
     - 0
     - armed and not yet used; TARGET reads 0 once the injection is used
   * - 0x014
     - ERROR_ADDRESS
     - 31:3
     - RO
     - 0
     - doubleword address of the captured event (set and row for the
       background checker, bits 31:11 zero); 0 for sources 4 and 5
   * - 0x018
     - ERROR_INFO.VALID
     - 0
     - RO, write clears
     - 0
     - a capture is held; a write of any value releases it. A release
       clears VALID only; SOURCE, UNCORRECTABLE and ERROR_ADDRESS keep the
       last capture
   * - 
     - ERROR_INFO.SOURCE
     - 3:1
     - RO
     - 0
     - 1 cache access, 2 TCM access, 3 background checker, 4 response
       register, 5 shadow delay line
   * - 
     - ERROR_INFO.UNCORRECTABLE
     - 4
     - RO
     - 0
     - 1 uncorrectable or recovered, 0 corrected
   * - 0x020
     - CORRECTED_COUNT
     - 15:0
     - RO, write clears
     - 0
     - D-stage passes of accesses that corrected an error
   * - 0x024
     - RECOVERED_COUNT
     - 15:0
     - RO, write clears
     - 0
     - recovered uncorrectable cache errors
   * - 0x028
     - UNCORRECTABLE_COUNT
     - 15:0
     - RO, write clears
     - 0
     - TCM uncorrectable words used, response and delay-line check errors
   * - 0x02C
     - BG_CORRECTED_COUNT
     - 15:0
     - RO, write clears
     - 0
     - background reads with a correctable error
   * - 0x030
     - BG_UNCORRECTABLE_COUNT
     - 15:0
     - RO, write clears
     - 0
     - background reads with an uncorrectable error
   * - 0x034
     - LOCKSTEP_COUNT
     - 15:0
     - RO, write clears
     - 0
     - mismatching cycles
   * - 0x038
     - WRITE_ERROR_COUNT
     - 15:0
     - RO, write clears
     - 0
     - ``BRESP`` other than OKAY
   * - 0x03C
     - FILL_ERROR_COUNT
     - 15:0
     - RO, write clears
     - 0
     - fills with a beat other than OKAY
   * - 0x040
     - BG_READ_COUNT
     - 15:0
     - RO, write clears
     - 0
     - background reads issued

Counters saturate at 0xFFFF. The capture takes the first event counted in
CORRECTED_COUNT, RECOVERED_COUNT, UNCORRECTABLE_COUNT, BG_CORRECTED_COUNT
or BG_UNCORRECTABLE_COUNT while no capture is held.

Background cadence. The checker has one read in flight at a time. A read
that uses the SRAMs in idle cycle c (no request accepted at edge c) is
judged in cycle c+2. If it found an error its write-back waits for an
idle cycle from c+4 on, and the next read can use the SRAMs from the cycle
after the write-back; otherwise the next read can use them from cycle
c+4. So with INTERVAL 0 and no traffic there is one read every 4 cycles
(5 with a write-back). Requests accepted after edge c count toward the
next interval.

``irq`` is the OR of STATUS bits whose IRQ_ENABLE bit is set, taken
through a two-flop synchronizer into ``pclk`` and registered. It follows
STATUS within 4 ``pclk`` cycles, so after a write that clears its last
cause it may stay high for up to 4 more cycles.

Injection. Arming takes one APB write to INJECT with TARGET nonzero. The
injection goes into exactly one later write or load and then PENDING
clears:

- data array, TCM: bit positions 0 to 31 are data bits and 32 to 38 are
  check bits 0 to 6 of the stored word. When a write stores two words at
  once, the even word takes the injection.
- tag array: bit positions 0 to 20 are address bits 11 to 31, 21 is the
  valid bit and 22 to 27 are check bits 0 to 5 of the tag field. The
  lowest-numbered way written takes it. The reset sweep's writes count.
- response register: FIRST_BIT 0 to 63 flips a data bit and 64 to 77 a
  check bit (64 to 70 for word 0, 71 to 77 for word 1) of the next
  response, after its check bits have been computed. The flipped response
  also travels down the delay line, so it is detected at the main port and
  again at the end of the delay line (two counts in UNCORRECTABLE_COUNT).
- shadow delay line: the same positions, in the first delay stage of the
  next response; detected at the end of the delay line only.

A position beyond the range of the target flips nothing.

Reset
-----

``rst_n`` and ``prst_n`` are asserted asynchronously and released through
two-flop synchronizers (bypassed when ``test_mode`` is 1).

``rst_n`` alone resets the whole ``clk`` side: the pipeline, held stores
(discarded and not written, except a drain already loaded into the TCM's
or the data array's pin registers, which completes at the next ``clk``
edge; a TCM drain that is being loaded at the edge where ``rst_n``
arrives is either written whole or dropped, and never touches another
word), the AXI master (every valid low), the lockstep
checker, the fault outputs, STATUS, the counters, the capture,
BG_CONTROL and INJECT. The tag array is swept invalid after the release,
so the cache starts empty. SRAM contents are not reset, so the TCM keeps
its contents across ``rst_n``. The APB side keeps IRQ_ENABLE and answers
``clk``-side registers with ``apb_pslverr`` as above. ``irq`` falls within
4 ``pclk`` cycles because STATUS is cleared. The AXI interconnect and both
cores must be reset with ``rst_n``, since an AXI transfer in progress is
abandoned.

``prst_n`` alone resets the APB side: IRQ_ENABLE, ``irq``,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. Everything on the
``clk`` side is kept. A write to a ``clk``-side register that was in
progress either takes effect whole or not at all, and the APB master must
be reset with ``prst_n``. A transfer to a ``clk``-side register that starts
in the first 3 ``pclk`` cycles after the release waits (``apb_pready``
low) until the synchronizers have refilled, and then completes normally.
A transfer whose setup phase comes while the reset synchronizer still
holds the APB side is taken up in its access phase and completes normally
too, so a transfer to PARAM or IRQ_ENABLE can then take wait states.

No port takes a transfer while the logic behind it is in reset:
``m_req_ready`` and ``s_req_ready`` are low, and so are ``m_rsp_valid``,
``s_rsp_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
``axi_bready`` and ``axi_rready``. ``apb_pready`` stays low while
``prst_n`` is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 4 ``clk`` cycles; no ``pclk`` edge is needed
     - the SRAM pin registers and the flops that feed the TCM's load
       their reset values at each edge while ``rst_n`` is low, so an SRAM's
       control pins change only at ``clk`` edges and a TCM write is never
       mixed from before and after the reset. Every other ``clk`` flop is
       reset asynchronously. The length covers the two-flop release and
       leaves margin for the reset tree
   * - ``prst_n``
     - 3 ``pclk`` cycles, during which ``clk`` must run (8 ``clk`` cycles)
     - the ``clk`` side must see the APB handshake request fall and drop
       its acknowledge (at most 4 ``clk`` cycles) before the APB side
       leaves reset

After ``rst_n`` is sampled high at edge 0, the synchronizer releases the
``clk`` side after edge 1 and the sweep writes the 64 tag rows at edges 2
to 65. ``m_req_ready`` is high from edge 65 on, so the first request can
be accepted at edge 66. A request accepted then sees an empty cache and an
empty held-store buffer. The ``clk``-side APB registers answer a few
``pclk`` cycles after the release, independently of the sweep.

Numbers for verification
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - hit or TCM latency
     - accepted at edge 0, ``m_rsp_valid`` sampled at edge 4
   * - shadow response
     - sampled at edge 6
   * - throughput of back-to-back load hits
     - one response per cycle, 1.0667 GB/s
   * - throughput of a store stream
     - one per cycle while the N entries last (see Latency)
   * - held-store entries
     - N = ``STORE_ENTRIES``, 6 to 12, default 12
   * - replay depth
     - 3 requests behind a stopped request
   * - lockstep fault
     - main request at edge t, shadow at t+2, ``fault_lockstep`` high from t+4
   * - tag sweep
     - 64 rows; first acceptance at edge 66 after ``rst_n`` is sampled high at edge 0
   * - fill
     - 4 beats, WRAP, the missing doubleword first
   * - APB wait for a ``clk``-side register
     - at most 12 ``pclk`` cycles
   * - counters
     - 16 bits, saturating
