// Celandine LSU: delayed-lockstep load-store unit with ECC data cache and TCM

module lsu #(
  parameter int          STORE_ENTRIES = 12,
  parameter logic [31:0] TCM_BASE      = 32'h2000_0000
) (
  // clocks, resets and test
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        prst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // main core
  input  logic        m_req_valid,
  output logic        m_req_ready,
  input  logic [31:0] m_req_addr,
  input  logic        m_req_we,
  input  logic [7:0]  m_req_be,
  input  logic [63:0] m_req_wdata,
  output logic        m_rsp_valid,
  output logic [63:0] m_rsp_rdata,
  output logic        m_rsp_err,

  // shadow core
  input  logic        s_req_valid,
  output logic        s_req_ready,
  input  logic [31:0] s_req_addr,
  input  logic        s_req_we,
  input  logic [7:0]  s_req_be,
  input  logic [63:0] s_req_wdata,
  output logic        s_rsp_valid,
  output logic [63:0] s_rsp_rdata,
  output logic        s_rsp_err,

  // AXI4 master
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // safety manager
  output logic        fault_lockstep,
  output logic        fault_uncorrectable,
  output logic        fault_correctable
);

  localparam int ENTRIES = STORE_ENTRIES;
  localparam int IW = $clog2(ENTRIES);

  // The flow stitches the chains, so the RTL only owns the ports.
  assign scan_out = 8'h00;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, apb_paddr[1:0]};

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  lsu_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  lsu_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n     (prst_n),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // ---------------------------------------------------------------------
  // nets

  // pipeline and store buffer
  logic               accept;
  logic               accept_tcm;
  logic [13:0]        rsp_check;
  logic [IW-1:0]      sb_alloc_id;
  logic [ENTRIES-1:0] sb_valid;
  logic [ENTRIES-1:0] sb_free;
  logic               sb_space_next;
  logic [31:3]        sb_match_address;
  logic [ENTRIES-1:0] sb_match_older;
  logic [63:0]        sb_match_data;
  logic [7:0]         sb_match_strobe;
  logic               sb_pass_valid;
  logic [IW-1:0]      sb_pass_id;
  logic [1:0]         sb_pass_way;
  logic [1:0]         sb_pass_words;
  logic [63:0]        sb_pass_data;
  logic               sb_drain_valid;
  logic [11:3]        sb_drain_address;
  logic               sb_drain_tcm;
  logic [1:0]         sb_drain_way;
  logic [1:0]         sb_drain_words;
  logic [63:0]        sb_drain_data;
  logic               sb_drain_done;
  logic               through_valid;
  logic [31:3]        through_address;
  logic [63:0]        through_data;
  logic [7:0]         through_strobe;
  logic               through_taken;
  logic               through_pending;
  logic               response_done;
  logic               response_error;
  logic [5:0]         probe_set;
  logic               probe_blocked;

  // lockstep
  logic               check_valid;
  logic [IW-1:0]      check_id;
  logic               mismatch;
  logic               mismatch_event;

  // miss unit
  logic               sweep_active;
  logic               sweep_last;
  logic               miss_busy;
  logic               miss_tag_write;
  logic [3:0]         miss_tag_ways;
  logic [5:0]         miss_tag_set;
  logic [21:0]        miss_tag_value;
  logic [3:0]         miss_tag_value_ways;
  logic               miss_data_write;
  logic [1:0]         miss_data_way;
  logic [7:0]         miss_data_row;
  logic [63:0]        miss_data;
  logic [31:3]        miss_x_address;
  logic               miss_x_we;
  logic [7:0]         miss_x_be;
  logic [IW-1:0]      miss_x_id;
  logic [ENTRIES-1:0] miss_x_older;
  logic               fill_rsp_valid;
  logic               fill_rsp_err;
  logic [63:0]        fill_rsp_data;
  logic               miss_plru_touch;
  logic [5:0]         miss_plru_set;
  logic [1:0]         miss_plru_way;
  logic               fill_error;
  logic               stop;
  logic [1:0]         stop_kind;
  logic [1:0]         stop_victim;
  logic [3:0]         stop_ways;
  logic [31:3]        stop_address;
  logic               stop_we;
  logic [7:0]         stop_be;
  logic [IW-1:0]      stop_id;
  logic [ENTRIES-1:0] stop_older;
  logic               read_request;
  logic [31:3]        read_address;
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_error;

  // background checker
  logic               bg_enable;
  logic [15:0]        bg_interval;
  logic               bg_read_req;
  logic [7:0]         bg_read_row;
  logic               bg_read_grant;
  logic               bg_wb_req;
  logic [7:0]         bg_wb_row;
  logic [3:0]         bg_wb_tag_ways;
  logic [21:0]        bg_wb_tag_value;
  logic [3:0]         bg_wb_tag_value_ways;
  logic [1:0]         bg_wb_way;
  logic [1:0]         bg_wb_words;
  logic [63:0]        bg_wb_data;
  logic               bg_wb_grant;
  logic               bg_pass;
  logic [3:0]         bg_select;
  logic [1:0][63:0]   bg_word;
  logic [1:0][1:0]    bg_fixed;
  logic               data_write_seen;
  logic [5:0]         data_write_set;
  logic               tag_write_seen;
  logic [5:0]         tag_write_set;
  logic               bg_count;
  logic               bg_corrected;
  logic               bg_uncorrectable;
  logic               bg_read;
  logic [7:0]         bg_row;

  // arrays
  logic [7:0]         data_read;
  logic [7:0]         data_write;
  logic [1:0][7:0]    data_row;
  logic [1:0][31:0]   data_wdata;
  logic [1:0]         data_wdata_words;
  logic [7:0]         held_lanes;
  logic [1:0]         used_words;
  logic [1:0][63:0]   data_word;
  logic [1:0][13:0]   data_check;
  logic [1:0][1:0]    data_single;
  logic [1:0][1:0]    data_double;
  logic [3:0]         way_single;
  logic [3:0]         way_double;
  logic               tag_read;
  logic [3:0]         tag_write;
  logic [3:0]         tag_source_ways;
  logic [5:0]         tag_set;
  logic [21:0]        tag_value;
  logic [3:0]         tag_value_ways;
  logic [31:11]       tag_compare;
  logic [3:0]         tag_select;
  logic               tag_hit;
  logic [3:0]         tag_single;
  logic [3:0]         tag_double;
  logic [3:0]         tag_valid;
  logic [3:0][21:0]   tag_fields;
  logic [5:0]         plru_set;
  logic [1:0]         plru_victim;
  logic               plru_touch;
  logic [5:0]         plru_touch_set;
  logic [1:0]         plru_touch_way;
  logic [3:0]         tcm_read;
  logic [3:0]         tcm_write;
  logic [3:0][7:0]    tcm_row;
  logic [1:0][31:0]   tcm_wdata;
  logic [1:0]         tcm_wdata_words;
  logic [63:0]        tcm_word;
  logic [13:0]        tcm_check;
  logic [1:0]         tcm_single;
  logic [1:0]         tcm_double;

  // injection and events
  logic               inject_data;
  logic               inject_tag;
  logic               inject_tcm;
  logic               inject_response;
  logic               inject_delay;
  logic [38:0]        inject_word_mask;
  logic [27:0]        inject_tag_mask;
  logic [77:0]        inject_response_mask;
  logic               inject_data_used;
  logic               inject_tag_used;
  logic               inject_tcm_used;
  logic               inject_response_used;
  logic               inject_delay_used;
  logic               event_corrected;
  logic               event_recovered;
  logic               event_uncorrectable;
  logic [31:3]        event_address;
  logic               event_tcm;
  logic               main_error;
  logic               shadow_error;

  // ---------------------------------------------------------------------
  // units

  lsu_pipe #(
    .ENTRIES  (ENTRIES),
    .TCM_BASE (TCM_BASE)
  ) u_pipe (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .m_req_valid          (m_req_valid),
    .m_req_addr           (m_req_addr[31:3]),
    .m_req_we             (m_req_we),
    .m_req_be             (m_req_be),
    .m_req_ready          (m_req_ready),
    .accept               (accept),
    .accept_tcm           (accept_tcm),
    .rsp_valid            (m_rsp_valid),
    .rsp_err              (m_rsp_err),
    .rsp_data             (m_rsp_rdata),
    .rsp_check            (rsp_check),
    .sb_alloc_id          (sb_alloc_id),
    .sb_valid             (sb_valid),
    .sb_free              (sb_free),
    .sb_space_next        (sb_space_next),
    .sb_match_address     (sb_match_address),
    .sb_match_older       (sb_match_older),
    .sb_match_data        (sb_match_data),
    .sb_match_strobe      (sb_match_strobe),
    .sb_pass_valid        (sb_pass_valid),
    .sb_pass_id           (sb_pass_id),
    .sb_pass_way          (sb_pass_way),
    .sb_pass_words        (sb_pass_words),
    .sb_pass_data         (sb_pass_data),
    .sb_drain_valid       (sb_drain_valid),
    .sb_drain_address     (sb_drain_address),
    .sb_drain_tcm         (sb_drain_tcm),
    .sb_drain_way         (sb_drain_way),
    .sb_drain_words       (sb_drain_words),
    .sb_drain_data        (sb_drain_data),
    .sb_drain_done        (sb_drain_done),
    .sweep_active         (sweep_active),
    .sweep_last           (sweep_last),
    .miss_busy            (miss_busy),
    .miss_tag_write       (miss_tag_write),
    .miss_tag_ways        (miss_tag_ways),
    .miss_tag_set         (miss_tag_set),
    .miss_tag_value       (miss_tag_value),
    .miss_tag_value_ways  (miss_tag_value_ways),
    .miss_data_write      (miss_data_write),
    .miss_data_way        (miss_data_way),
    .miss_data_row        (miss_data_row),
    .miss_data            (miss_data),
    .miss_x_address       (miss_x_address),
    .miss_x_we            (miss_x_we),
    .miss_x_be            (miss_x_be),
    .miss_x_id            (miss_x_id),
    .miss_x_older         (miss_x_older),
    .fill_rsp_valid       (fill_rsp_valid),
    .fill_rsp_err         (fill_rsp_err),
    .fill_rsp_data        (fill_rsp_data),
    .miss_plru_touch      (miss_plru_touch),
    .miss_plru_set        (miss_plru_set),
    .miss_plru_way        (miss_plru_way),
    .stop                 (stop),
    .stop_kind            (stop_kind),
    .stop_victim          (stop_victim),
    .stop_ways            (stop_ways),
    .stop_address         (stop_address),
    .stop_we              (stop_we),
    .stop_be              (stop_be),
    .stop_id              (stop_id),
    .stop_older           (stop_older),
    .bg_read_req          (bg_read_req),
    .bg_read_row          (bg_read_row),
    .bg_read_grant        (bg_read_grant),
    .bg_wb_req            (bg_wb_req),
    .bg_wb_row            (bg_wb_row),
    .bg_wb_tag_ways       (bg_wb_tag_ways),
    .bg_wb_tag_value      (bg_wb_tag_value),
    .bg_wb_tag_value_ways (bg_wb_tag_value_ways),
    .bg_wb_way            (bg_wb_way),
    .bg_wb_words          (bg_wb_words),
    .bg_wb_data           (bg_wb_data),
    .bg_wb_grant          (bg_wb_grant),
    .bg_pass              (bg_pass),
    .bg_count             (bg_count),
    .data_read            (data_read),
    .data_write           (data_write),
    .data_row             (data_row),
    .data_wdata           (data_wdata),
    .data_wdata_words     (data_wdata_words),
    .held_lanes           (held_lanes),
    .used_words           (used_words),
    .data_word            (data_word),
    .data_check           (data_check),
    .data_single          (data_single),
    .data_double          (data_double),
    .tag_read             (tag_read),
    .tag_write            (tag_write),
    .tag_source_ways      (tag_source_ways),
    .tag_set              (tag_set),
    .tag_value            (tag_value),
    .tag_value_ways       (tag_value_ways),
    .tag_compare          (tag_compare),
    .tag_select           (tag_select),
    .tag_hit              (tag_hit),
    .tag_single           (tag_single),
    .tag_double           (tag_double),
    .tag_valid            (tag_valid),
    .plru_set             (plru_set),
    .plru_victim          (plru_victim),
    .plru_touch           (plru_touch),
    .plru_touch_set       (plru_touch_set),
    .plru_touch_way       (plru_touch_way),
    .tcm_read             (tcm_read),
    .tcm_write            (tcm_write),
    .tcm_row              (tcm_row),
    .tcm_wdata            (tcm_wdata),
    .tcm_wdata_words      (tcm_wdata_words),
    .tcm_word             (tcm_word),
    .tcm_check            (tcm_check),
    .tcm_single           (tcm_single),
    .tcm_double           (tcm_double),
    .inject_response      (inject_response),
    .inject_mask          (inject_response_mask),
    .inject_response_used (inject_response_used),
    .event_corrected      (event_corrected),
    .event_recovered      (event_recovered),
    .event_uncorrectable  (event_uncorrectable),
    .event_address        (event_address),
    .event_tcm            (event_tcm)
  );

  lsu_store_buffer #(
    .ENTRIES (ENTRIES)
  ) u_store_buffer (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .alloc           (accept && m_req_we),
    .alloc_address   (m_req_addr[31:3]),
    .alloc_strobe    (m_req_be),
    .alloc_data      (m_req_wdata),
    .alloc_tcm       (accept_tcm),
    .alloc_id        (sb_alloc_id),
    .entry_valid     (sb_valid),
    .entry_free      (sb_free),
    .space_next      (sb_space_next),
    .match_address   (sb_match_address),
    .match_older     (sb_match_older),
    .match_data      (sb_match_data),
    .match_strobe    (sb_match_strobe),
    .pass_valid      (sb_pass_valid),
    .pass_id         (sb_pass_id),
    .pass_way        (sb_pass_way),
    .pass_words      (sb_pass_words),
    .pass_data       (sb_pass_data),
    .check_valid     (check_valid),
    .check_id        (check_id),
    .mismatch        (mismatch),
    .drain_valid     (sb_drain_valid),
    .drain_address   (sb_drain_address),
    .drain_tcm       (sb_drain_tcm),
    .drain_way       (sb_drain_way),
    .drain_words     (sb_drain_words),
    .drain_data      (sb_drain_data),
    .drain_done      (sb_drain_done),
    .through_valid   (through_valid),
    .through_address (through_address),
    .through_data    (through_data),
    .through_strobe  (through_strobe),
    .through_taken   (through_taken),
    .response_done   (response_done),
    .through_pending (through_pending),
    .probe_set       (probe_set),
    .probe_blocked   (probe_blocked)
  );

  lsu_lockstep #(
    .ENTRIES (ENTRIES)
  ) u_lockstep (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .m_req_valid    (m_req_valid),
    .m_req_addr     (m_req_addr),
    .m_req_we       (m_req_we),
    .m_req_be       (m_req_be),
    .m_req_wdata    (m_req_wdata),
    .m_req_ready    (m_req_ready),
    .store_accept   (accept && m_req_we),
    .store_id       (sb_alloc_id),
    .s_req_valid    (s_req_valid),
    .s_req_addr     (s_req_addr),
    .s_req_we       (s_req_we),
    .s_req_be       (s_req_be),
    .s_req_wdata    (s_req_wdata),
    .s_req_ready    (s_req_ready),
    .check_valid    (check_valid),
    .check_id       (check_id),
    .mismatch       (mismatch),
    .mismatch_event (mismatch_event)
  );

  lsu_data_array u_data_array (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .read_next   (data_read),
    .write_next  (data_write),
    .row_next    (data_row),
    .wdata_next  (data_wdata),
    .wdata_words (data_wdata_words),
    .inject      (inject_data),
    .inject_mask (inject_word_mask),
    .inject_used (inject_data_used),
    .write_seen  (data_write_seen),
    .write_set   (data_write_set),
    .held_next   (held_lanes),
    .used_next   (used_words),
    .select      (tag_select),
    .word        (data_word),
    .check       (data_check),
    .single      (data_single),
    .double      (data_double),
    .way_single  (way_single),
    .way_double  (way_double),
    .bg_select   (bg_select),
    .bg_word     (bg_word),
    .bg_fixed    (bg_fixed)
  );

  lsu_tag_array u_tag_array (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .read_next       (tag_read),
    .write_next      (tag_write),
    .source_ways     (tag_source_ways),
    .set_next        (tag_set),
    .value_next      (tag_value),
    .value_ways_next (tag_value_ways),
    .inject          (inject_tag),
    .inject_mask     (inject_tag_mask),
    .inject_used     (inject_tag_used),
    .write_seen      (tag_write_seen),
    .write_set       (tag_write_set),
    .compare_next    (tag_compare),
    .select          (tag_select),
    .hit_any         (tag_hit),
    .single          (tag_single),
    .double          (tag_double),
    .valid           (tag_valid),
    .fields          (tag_fields),
    .plru_set        (plru_set),
    .plru_victim     (plru_victim),
    .plru_touch      (plru_touch),
    .plru_touch_set  (plru_touch_set),
    .plru_touch_way  (plru_touch_way)
  );

  lsu_tcm u_tcm (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .read_next   (tcm_read),
    .write_next  (tcm_write),
    .row_next    (tcm_row),
    .wdata_next  (tcm_wdata),
    .wdata_words (tcm_wdata_words),
    .inject      (inject_tcm),
    .inject_mask (inject_word_mask),
    .inject_used (inject_tcm_used),
    .held_next   (held_lanes),
    .used_next   (used_words),
    .word        (tcm_word),
    .check       (tcm_check),
    .single      (tcm_single),
    .double      (tcm_double)
  );

  lsu_shadow_resp u_shadow_resp (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .rsp_valid    (m_rsp_valid),
    .rsp_err      (m_rsp_err),
    .rsp_data     (m_rsp_rdata),
    .rsp_check    (rsp_check),
    .inject       (inject_delay),
    .inject_mask  (inject_response_mask),
    .inject_used  (inject_delay_used),
    .s_rsp_valid  (s_rsp_valid),
    .s_rsp_err    (s_rsp_err),
    .s_rsp_rdata  (s_rsp_rdata),
    .main_error   (main_error),
    .shadow_error (shadow_error)
  );

  lsu_miss #(
    .ENTRIES (ENTRIES)
  ) u_miss (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .stop            (stop),
    .stop_kind       (stop_kind),
    .stop_victim     (stop_victim),
    .stop_ways       (stop_ways),
    .stop_address    (stop_address),
    .stop_we         (stop_we),
    .stop_be         (stop_be),
    .stop_id         (stop_id),
    .stop_older      (stop_older),
    .sb_free         (sb_free),
    .through_pending (through_pending),
    .sweep_active    (sweep_active),
    .sweep_last      (sweep_last),
    .busy            (miss_busy),
    .tag_write       (miss_tag_write),
    .tag_ways        (miss_tag_ways),
    .tag_set         (miss_tag_set),
    .tag_value       (miss_tag_value),
    .tag_value_ways  (miss_tag_value_ways),
    .data_write      (miss_data_write),
    .data_way        (miss_data_way),
    .data_row        (miss_data_row),
    .data            (miss_data),
    .x_address       (miss_x_address),
    .x_we            (miss_x_we),
    .x_be            (miss_x_be),
    .x_id            (miss_x_id),
    .x_older         (miss_x_older),
    .read_request    (read_request),
    .read_address    (read_address),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_err    (fill_rsp_err),
    .fill_rsp_data   (fill_rsp_data),
    .plru_touch      (miss_plru_touch),
    .plru_set        (miss_plru_set),
    .plru_way        (miss_plru_way),
    .fill_error      (fill_error)
  );

  lsu_axi_master u_axi_master (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .through_valid   (through_valid),
    .through_address (through_address),
    .through_data    (through_data),
    .through_strobe  (through_strobe),
    .through_taken   (through_taken),
    .response_done   (response_done),
    .response_error  (response_error),
    .read_request    (read_request),
    .read_address    (read_address),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  lsu_bg_check u_bg_check (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .enable              (bg_enable),
    .interval            (bg_interval),
    .accept              (bg_count),
    .read_req            (bg_read_req),
    .read_row            (bg_read_row),
    .read_grant          (bg_read_grant),
    .probe_set           (probe_set),
    .probe_blocked       (probe_blocked),
    .wb_req              (bg_wb_req),
    .wb_row              (bg_wb_row),
    .wb_tag_ways         (bg_wb_tag_ways),
    .wb_tag_value        (bg_wb_tag_value),
    .wb_tag_value_ways   (bg_wb_tag_value_ways),
    .wb_way              (bg_wb_way),
    .wb_words            (bg_wb_words),
    .wb_data             (bg_wb_data),
    .wb_grant            (bg_wb_grant),
    .pass                (bg_pass),
    .tag_single          (tag_single),
    .tag_double          (tag_double),
    .tag_valid           (tag_valid),
    .tag_fields          (tag_fields),
    .data_single         (way_single),
    .data_double         (way_double),
    .data_select         (bg_select),
    .data_word           (bg_word),
    .data_fixed          (bg_fixed),
    .data_write_seen     (data_write_seen),
    .data_write_set      (data_write_set),
    .tag_write_seen      (tag_write_seen),
    .tag_write_set       (tag_write_set),
    .event_corrected     (bg_corrected),
    .event_uncorrectable (bg_uncorrectable),
    .event_read          (bg_read),
    .event_row           (bg_row)
  );

  lsu_apb_regs #(
    .ENTRIES  (ENTRIES),
    .TCM_BASE (TCM_BASE)
  ) u_apb_regs (
    .pclk                 (pclk),
    .prst_n               (pclk_rst_n),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr[11:2]),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq                  (irq),
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .event_corrected      (event_corrected),
    .event_recovered      (event_recovered),
    .event_uncorrectable  (event_uncorrectable),
    .event_address        (event_address),
    .event_tcm            (event_tcm),
    .main_error           (main_error),
    .shadow_error         (shadow_error),
    .bg_corrected         (bg_corrected),
    .bg_uncorrectable     (bg_uncorrectable),
    .bg_read              (bg_read),
    .bg_row               (bg_row),
    .lockstep_event       (mismatch_event),
    .write_error          (response_error),
    .fill_error           (fill_error),
    .fault_lockstep       (fault_lockstep),
    .fault_uncorrectable  (fault_uncorrectable),
    .bg_enable            (bg_enable),
    .bg_interval          (bg_interval),
    .inject_data          (inject_data),
    .inject_tag           (inject_tag),
    .inject_tcm           (inject_tcm),
    .inject_response      (inject_response),
    .inject_delay         (inject_delay),
    .inject_word_mask     (inject_word_mask),
    .inject_tag_mask      (inject_tag_mask),
    .inject_response_mask (inject_response_mask),
    .inject_data_used     (inject_data_used),
    .inject_tag_used      (inject_tag_used),
    .inject_tcm_used      (inject_tcm_used),
    .inject_response_used (inject_response_used),
    .inject_delay_used    (inject_delay_used)
  );

  lsu_fault u_fault (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .mismatch             (mismatch),
    .access_uncorrectable (event_uncorrectable),
    .main_error           (main_error),
    .shadow_error         (shadow_error),
    .access_corrected     (event_corrected),
    .access_recovered     (event_recovered),
    .bg_corrected         (bg_corrected),
    .bg_uncorrectable     (bg_uncorrectable),
    .fault_lockstep       (fault_lockstep),
    .fault_uncorrectable  (fault_uncorrectable),
    .fault_correctable    (fault_correctable)
  );

endmodule
