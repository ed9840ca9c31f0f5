// Request pipeline: A (request register, SRAM pins, held-store match),
// M (SRAM read, held bytes), D (correction, tag compare, merge and every
// decision) and R (response register with its check bits). The use of every
// SRAM is decided in the cycle before A from the port, the replay queue and
// the flops of the other sources, and is loaded into the pin flops of the
// arrays at the edge that loads A. The pipeline never stalls: a cache
// request that cannot finish in D stops there, the three requests behind it
// are cancelled into the replay queue one cycle later, and they are reissued
// in order once the miss unit is done, so m_req_ready can stay a flop.

module lsu_pipe #(
  parameter int          ENTRIES  = 8,
  parameter logic [31:0] TCM_BASE = 32'h2000_0000,
  localparam int IW = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,

  // main core request
  input  logic               m_req_valid,
  input  logic [31:3]        m_req_addr,
  input  logic               m_req_we,
  input  logic [7:0]         m_req_be,
  output logic               m_req_ready,
  output logic               accept,
  output logic               accept_tcm,

  // response register
  output logic               rsp_valid,
  output logic               rsp_err,
  output logic [63:0]        rsp_data,
  output logic [13:0]        rsp_check,

  // held-store buffer
  input  logic [IW-1:0]      sb_alloc_id,
  input  logic [ENTRIES-1:0] sb_valid,
  input  logic [ENTRIES-1:0] sb_free,
  input  logic               sb_space_next,
  output logic [31:3]        sb_match_address,
  output logic [ENTRIES-1:0] sb_match_older,
  input  logic [63:0]        sb_match_data,
  input  logic [7:0]         sb_match_strobe,
  output logic               sb_pass_valid,
  output logic [IW-1:0]      sb_pass_id,
  output logic [1:0]         sb_pass_way,
  output logic [1:0]         sb_pass_words,
  output logic [63:0]        sb_pass_data,
  input  logic               sb_drain_valid,
  input  logic [11:3]        sb_drain_address,
  input  logic               sb_drain_tcm,
  input  logic [1:0]         sb_drain_way,
  input  logic [1:0]         sb_drain_words,
  input  logic [63:0]        sb_drain_data,
  output logic               sb_drain_done,

  // miss unit
  input  logic               sweep_active,
  input  logic               sweep_last,
  input  logic               miss_busy,
  input  logic               miss_tag_write,
  input  logic [3:0]         miss_tag_ways,
  input  logic [5:0]         miss_tag_set,
  input  logic [21:0]        miss_tag_value,
  input  logic [3:0]         miss_tag_value_ways,
  input  logic               miss_data_write,
  input  logic [1:0]         miss_data_way,
  input  logic [7:0]         miss_data_row,
  input  logic [63:0]        miss_data,
  input  logic [31:3]        miss_x_address,
  input  logic               miss_x_we,
  input  logic [7:0]         miss_x_be,
  input  logic [IW-1:0]      miss_x_id,
  input  logic [ENTRIES-1:0] miss_x_older,
  input  logic               fill_rsp_valid,
  input  logic               fill_rsp_err,
  input  logic [63:0]        fill_rsp_data,
  input  logic               miss_plru_touch,
  input  logic [5:0]         miss_plru_set,
  input  logic [1:0]         miss_plru_way,
  output logic               stop,
  output logic [1:0]         stop_kind,
  output logic [1:0]         stop_victim,
  output logic [3:0]         stop_ways,
  output logic [31:3]        stop_address,
  output logic               stop_we,
  output logic [7:0]         stop_be,
  output logic [IW-1:0]      stop_id,
  output logic [ENTRIES-1:0] stop_older,

  // background checker
  input  logic               bg_read_req,
  input  logic [7:0]         bg_read_row,
  output logic               bg_read_grant,
  input  logic               bg_wb_req,
  input  logic [7:0]         bg_wb_row,
  input  logic [3:0]         bg_wb_tag_ways,
  input  logic [21:0]        bg_wb_tag_value,
  input  logic [3:0]         bg_wb_tag_value_ways,
  input  logic [1:0]         bg_wb_way,
  input  logic [1:0]         bg_wb_words,
  input  logic [63:0]        bg_wb_data,
  output logic               bg_wb_grant,
  output logic               bg_pass,
  output logic               bg_count,

  // held lanes of the request in M, for the check bits in D, and the words
  // whose errors count, judged in D
  output logic [7:0]         held_lanes,
  output logic [1:0]         used_words,

  // data array: accesses at the next edge, then one result per channel in D
  output logic [7:0]         data_read,
  output logic [7:0]         data_write,
  output logic [1:0][7:0]    data_row,
  output logic [1:0][31:0]   data_wdata,
  output logic [1:0]         data_wdata_words,
  input  logic [1:0][63:0]   data_word,
  input  logic [1:0][13:0]   data_check,
  input  logic [1:0][1:0]    data_single,
  input  logic [1:0][1:0]    data_double,

  // tag array: accesses at the next edge, M and D
  output logic               tag_read,
  output logic [3:0]         tag_write,
  output logic [3:0]         tag_source_ways,
  output logic [5:0]         tag_set,
  output logic [21:0]        tag_value,
  output logic [3:0]         tag_value_ways,
  output logic [31:11]       tag_compare,
  input  logic [3:0]         tag_select,
  input  logic               tag_hit,
  input  logic [3:0]         tag_single,
  input  logic [3:0]         tag_double,
  input  logic [3:0]         tag_valid,
  output logic [5:0]         plru_set,
  input  logic [1:0]         plru_victim,
  output logic               plru_touch,
  output logic [5:0]         plru_touch_set,
  output logic [1:0]         plru_touch_way,

  // TCM: accesses at the next edge, then D
  output logic [3:0]         tcm_read,
  output logic [3:0]         tcm_write,
  output logic [3:0][7:0]    tcm_row,
  output logic [1:0][31:0]   tcm_wdata,
  output logic [1:0]         tcm_wdata_words,
  input  logic [63:0]        tcm_word,
  input  logic [13:0]        tcm_check,
  input  logic [1:0]         tcm_single,
  input  logic [1:0]         tcm_double,

  // response register injection
  input  logic               inject_response,
  input  logic [77:0]        inject_mask,
  output logic               inject_response_used,

  // error events, one cycle each
  output logic               event_corrected,
  output logic               event_recovered,
  output logic               event_uncorrectable,
  output logic [31:3]        event_address,
  output logic               event_tcm
);

  localparam logic [1:0] KIND_RETRY = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_INVAL = 2'd2;

  localparam lsu_ecc_pkg::hsiao_matrix_t ROWS = lsu_ecc_pkg::hsiao_rows(32, 7);

  function automatic logic is_tcm(input logic [31:12] page);
    return page == TCM_BASE[31:12];
  endfunction

  // lowest set way of four, where way 3 needs no test
  function automatic logic [1:0] lowest(input logic [2:0] ways);
    if (ways[0]) begin
      return 2'd0;
    end
    if (ways[1]) begin
      return 2'd1;
    end
    if (ways[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // words that an access reads: all for a load, partly covered ones for a store
  function automatic logic [1:0] words_read(input logic we, input logic [7:0] be);
    logic [1:0] result;
    for (int w = 0; w < 2; w++) begin
      result[w] = !we || ((be[4*w +: 4] != 4'h0) && (be[4*w +: 4] != 4'hF));
    end
    return result;
  endfunction

  // stop state
  logic stop_cancel;
  logic hold;
  logic accept_ready;
  logic x_pending;

  // A register
  logic               a_valid;
  logic               a_new;
  logic               a_bg;
  logic [31:3]        a_address;
  logic               a_we;
  logic [7:0]         a_be;
  logic [IW-1:0]      a_id;
  logic [ENTRIES-1:0] a_older;
  logic               a_retried;

  // M register
  logic               m_valid;
  logic               m_bg;
  logic [31:3]        m_address;
  logic               m_we;
  logic [7:0]         m_be;
  logic [IW-1:0]      m_id;
  logic [ENTRIES-1:0] m_older;
  logic               m_retried;

  // D register
  logic               d_valid;
  logic               d_bg;
  logic [31:3]        d_address;
  logic               d_we;
  logic [7:0]         d_be;
  logic [IW-1:0]      d_id;
  logic               d_tcm;
  logic [ENTRIES-1:0] d_older;
  logic               d_retried;
  logic [63:0]        d_held_data;
  logic [7:0]         d_held_strobe;

  // replay queue, with the TCM flag and the words read of each request
  logic [2:0]                    q_valid;
  logic [2:0]                    q_tcm;
  logic [2:0][1:0]               q_words;
  logic [2:0][31:3]              q_address;
  logic [2:0]                    q_we;
  logic [2:0][7:0]               q_be;
  logic [2:0][IW-1:0]            q_id;
  logic [2:0][ENTRIES-1:0]       q_older;
  logic [2:0]                    q_retried;

  // ---------------------------------------------------------------------
  // acceptance and reissue

  logic       issue_allowed;
  logic       issue_x;
  logic       issue_queue;
  logic       issuing;
  logic [1:0] queue_head;
  logic [2:0] queue_pop;
  logic       issue_last;
  logic       hold_next;

  assign accept = m_req_valid && accept_ready;
  assign accept_tcm = is_tcm(m_req_addr[31:12]);

  always_comb begin
    queue_head = 2'd2;
    if (q_valid[1]) begin
      queue_head = 2'd1;
    end
    if (q_valid[0]) begin
      queue_head = 2'd0;
    end
  end

  assign issue_allowed = hold && !miss_busy && !stop_cancel;
  assign issue_x = issue_allowed && x_pending;
  assign issue_queue = issue_allowed && !x_pending && (|q_valid);
  assign issuing = issue_x || issue_queue;
  assign queue_pop = issue_queue ? (3'b001 << queue_head) : 3'b000;

  // The reissue that empties the queue also lets new requests in.
  assign issue_last = issue_allowed && ((issue_x && !(|q_valid)) || (!x_pending && !(|(q_valid & ~queue_pop))));
  assign hold_next = stop || (hold && !issue_last);

  // Everything that chooses the TCM's rows and writes in this cycle clears
  // at the clk edge, so that a reset between edges changes none of what the
  // TCM pin flops load at the next one. m_req_ready itself still drops at
  // once, and accept reads its copy, which clears at the edge.
  logic ready_next;

  assign ready_next = !(sweep_active && !sweep_last) && !hold_next && sb_space_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_req_ready <= 1'b0;
    end else begin
      m_req_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ready <= 1'b0;
      hold <= 1'b0;
      stop_cancel <= 1'b0;
      x_pending <= 1'b0;
    end else begin
      accept_ready <= ready_next;
      hold <= hold_next;
      stop_cancel <= stop;
      if (stop) begin
        x_pending <= (stop_kind == KIND_RETRY);
      end else if (issue_x) begin
        x_pending <= 1'b0;
      end
    end
  end

  // reissue source, all from flops; a stopped request is always cacheable
  logic [31:3]        replay_address;
  logic               replay_we;
  logic [7:0]         replay_be;
  logic [IW-1:0]      replay_id;
  logic [ENTRIES-1:0] replay_older;
  logic               replay_retried;
  logic               replay_tcm;
  logic [1:0]         replay_words;

  always_comb begin
    if (x_pending) begin
      replay_address = miss_x_address;
      replay_we = miss_x_we;
      replay_be = miss_x_be;
      replay_id = miss_x_id;
      replay_older = miss_x_older;
      replay_retried = 1'b1;
      replay_tcm = 1'b0;
      replay_words = words_read(miss_x_we, miss_x_be);
    end else begin
      replay_address = q_address[queue_head];
      replay_we = q_we[queue_head];
      replay_be = q_be[queue_head];
      replay_id = q_id[queue_head];
      replay_older = q_older[queue_head];
      replay_retried = q_retried[queue_head];
      replay_tcm = q_tcm[queue_head];
      replay_words = q_words[queue_head];
    end
  end

  // The request that A takes at the next edge. A reissue and an acceptance
  // never meet, because m_req_ready is low while the pipeline holds, so the
  // two sides are worked out apart and joined last by a select from flops.
  logic        request;
  logic [31:3] request_address;
  logic        request_we;
  logic [7:0]  request_be;
  logic        request_cache;
  logic        request_tcm;
  logic [1:0]  request_words;
  logic [1:0]  port_words;

  assign port_words = words_read(m_req_we, m_req_be);

  assign request = accept || issuing;
  assign request_address = issuing ? replay_address : m_req_addr;
  assign request_we = issuing ? replay_we : m_req_we;
  assign request_be = issuing ? replay_be : m_req_be;
  assign request_cache = issuing ? !replay_tcm : (accept && !accept_tcm);
  assign request_tcm = issuing ? replay_tcm : (accept && accept_tcm);
  assign request_words = issuing ? replay_words : port_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_new <= 1'b0;
      a_bg <= 1'b0;
    end else begin
      a_valid <= request;
      a_new <= accept;
      a_bg <= bg_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    a_address <= request_address;
    a_we <= request_we;
    a_be <= request_be;
    a_id <= issuing ? replay_id : sb_alloc_id;
    a_older <= (issuing ? replay_older : sb_valid) & ~sb_free;
    a_retried <= issuing && replay_retried;
  end

  // replay queue: D, M and A of the cycle after a stop, in that order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
    end else if (stop_cancel) begin
      q_valid <= {a_valid, m_valid, d_valid};
    end else begin
      q_valid <= q_valid & ~queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (stop_cancel) begin
      q_address <= {a_address, m_address, d_address};
      q_we <= {a_we, m_we, d_we};
      q_be <= {a_be, m_be, d_be};
      q_id <= {a_id, m_id, d_id};
      q_older <= {a_older & ~sb_free, m_older & ~sb_free, d_older & ~sb_free};
      q_retried <= {a_retried, m_retried, d_retried};
      q_tcm <= {is_tcm(a_address[31:12]), is_tcm(m_address[31:12]), d_tcm};
      q_words <= {words_read(a_we, a_be), words_read(m_we, m_be), words_read(d_we, d_be)};
    end else begin
      for (int i = 0; i < 3; i++) begin
        q_older[i] <= q_older[i] & ~sb_free;
      end
    end
  end

  // ---------------------------------------------------------------------
  // SRAM use at the next edge, loaded into the pin flops with A

  // fill beats, from the miss unit's flops
  logic [7:0] fill_data_sram;

  for (genvar i = 0; i < 8; i++) begin : g_fill_data
    assign fill_data_sram[i] = miss_data_write && (miss_data_way == 2'(i / 2));
  end

  // The head store drains unless the request reads one of the SRAMs it
  // writes. Only this test and the request's own reads depend on the port.
  logic       drain_cache_ready;
  logic       drain_tcm_ready;
  logic       drain_cache_clash;
  logic       drain_tcm_clash;
  logic       drain_cache;
  logic       drain_tcm;
  logic [7:0] drain_data_sram;
  logic [3:0] drain_tcm_sram;

  assign drain_cache_ready = sb_drain_valid && !sb_drain_tcm && !miss_data_write;
  assign drain_tcm_ready = sb_drain_valid && sb_drain_tcm;
  assign drain_cache_clash = issuing ? (!replay_tcm && (|(replay_words & sb_drain_words)))
                                     : (accept && !accept_tcm && (|(port_words & sb_drain_words)));
  assign drain_tcm_clash = issuing ? (replay_tcm && (replay_address[11] == sb_drain_address[11]) && (|(replay_words & sb_drain_words)))
                                   : (accept && accept_tcm && (m_req_addr[11] == sb_drain_address[11]) && (|(port_words & sb_drain_words)));
  assign drain_cache = drain_cache_ready && !drain_cache_clash;
  assign drain_tcm = drain_tcm_ready && !drain_tcm_clash;
  assign sb_drain_done = drain_cache || drain_tcm;

  for (genvar i = 0; i < 8; i++) begin : g_drain_data
    assign drain_data_sram[i] = drain_cache && (sb_drain_way == 2'(i / 2)) && sb_drain_words[i % 2];
  end

  for (genvar i = 0; i < 4; i++) begin : g_drain_tcm
    assign drain_tcm_sram[i] = drain_tcm && (sb_drain_address[11] == 1'(i / 2)) && sb_drain_words[i % 2];
  end

  // The background checker takes only cycles with no request and no other
  // use of the cache SRAMs. A cache drain that is ready would take an idle
  // cycle itself, so it blocks the checker from its flops alone.
  logic cache_idle;
  logic cache_busy;

  assign cache_busy = sweep_active || miss_tag_write || miss_data_write || drain_cache_ready;
  assign cache_idle = !request && !cache_busy;
  assign bg_wb_grant = bg_wb_req && cache_idle;
  assign bg_read_grant = bg_read_req && cache_idle && !bg_wb_req;

  logic [7:0] bg_wb_data_sram;

  for (genvar i = 0; i < 8; i++) begin : g_bg_data
    assign bg_wb_data_sram[i] = bg_wb_grant && (bg_wb_way == 2'(i / 2)) && bg_wb_words[i % 2];
  end

  // data SRAMs; rows and write words are chosen from flops, except that a
  // word the request reads takes the request's row
  logic [7:0] other_row;

  for (genvar i = 0; i < 8; i++) begin : g_data_read
    assign data_read[i] = (request_cache && request_words[i % 2]) || bg_read_grant;
  end

  assign data_write = fill_data_sram | drain_data_sram | bg_wb_data_sram;

  always_comb begin
    if (miss_data_write) begin
      other_row = miss_data_row;
    end else if (drain_cache_ready) begin
      other_row = sb_drain_address[10:3];
    end else if (bg_wb_req) begin
      other_row = bg_wb_row;
    end else begin
      other_row = bg_read_row;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_data_port
    assign data_row[w] = (request_cache && request_words[w]) ? request_address[10:3] : other_row;
  end

  always_comb begin
    if (miss_data_write) begin
      data_wdata = miss_data;
      data_wdata_words = 2'b11;
    end else if (drain_cache_ready) begin
      data_wdata = sb_drain_data;
      data_wdata_words = sb_drain_words;
    end else begin
      data_wdata = bg_wb_data;
      data_wdata_words = bg_wb_words;
    end
  end

  // tag SRAMs, with the sweep on the miss unit's write port; the miss unit
  // writes only while no request is issued
  logic [5:0] other_set;

  assign tag_read = request_cache || bg_read_grant;
  assign tag_source_ways = miss_tag_write ? miss_tag_ways : bg_wb_tag_ways;

  always_comb begin
    if (miss_tag_write) begin
      tag_write = miss_tag_ways;
      tag_value = miss_tag_value;
      tag_value_ways = miss_tag_value_ways;
      other_set = miss_tag_set;
    end else begin
      tag_write = bg_wb_grant ? bg_wb_tag_ways : 4'h0;
      tag_value = bg_wb_tag_value;
      tag_value_ways = bg_wb_tag_value_ways;
      other_set = bg_wb_req ? bg_wb_row[7:2] : bg_read_row[7:2];
    end
  end

  assign tag_set = request_cache ? request_address[10:5] : other_set;

  // TCM SRAMs
  for (genvar i = 0; i < 4; i++) begin : g_tcm_port
    assign tcm_read[i] = request_tcm && (request_address[11] == 1'(i / 2)) && request_words[i % 2];
    assign tcm_row[i] = tcm_read[i] ? request_address[10:3] : sb_drain_address[10:3];
  end

  assign tcm_write = drain_tcm_sram;
  assign tcm_wdata = sb_drain_data;
  assign tcm_wdata_words = sb_drain_words;

  // held-store match, chosen in A and read out in M
  assign sb_match_address = a_address;
  assign sb_match_older = a_older;

  // ---------------------------------------------------------------------
  // M stage

  logic a_request;

  assign a_request = a_valid && !stop_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_bg <= 1'b0;
    end else begin
      m_valid <= a_request;
      m_bg <= a_bg;
    end
  end

  always_ff @(posedge clk) begin
    if (a_bg) begin
      m_address <= {21'h0, bg_read_row};
      m_we <= 1'b0;
      m_be <= 8'h00;
    end else begin
      m_address <= a_address;
      m_we <= a_we;
      m_be <= a_be;
    end
    m_id <= a_id;
    m_older <= a_older & ~sb_free;
    m_retried <= a_retried;
  end

  assign tag_compare = m_address[31:11];

  // ---------------------------------------------------------------------
  // D stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_bg <= 1'b0;
    end else begin
      d_valid <= m_valid && !stop_cancel;
      d_bg <= m_bg;
    end
  end

  always_ff @(posedge clk) begin
    d_address <= m_address;
    d_tcm <= is_tcm(m_address[31:12]);
    d_we <= m_we;
    d_be <= m_be;
    d_id <= m_id;
    d_older <= m_older & ~sb_free;
    d_retried <= m_retried;
    d_held_data <= sb_match_data;
  end

  // The data array and the TCM keep copies of the held lanes in their own
  // channels, and this set serves the west band alone.
  assign held_lanes = m_valid ? sb_match_strobe : 8'h00;

  // A word is used when the access takes at least one byte of it from the
  // SRAM. The channels register this with their captures and judge the
  // errors of used words only.
  for (genvar w = 0; w < 2; w++) begin : g_use
    logic [3:0] own;
    logic [3:0] held;
    logic       partial;
    assign own = m_be[4*w +: 4];
    assign held = held_lanes[4*w +: 4];
    assign partial = (own != 4'h0) && (own != 4'hF);
    assign used_words[w] = m_we ? (partial && (|(~own & ~held))) : (|(own & ~held));
  end

  (* keep *)
  always_ff @(posedge clk) begin
    d_held_strobe <= held_lanes;
  end

  logic       d_request;
  logic       d_cache;
  logic [1:0] touched;

  assign d_request = d_valid && !stop_cancel;
  assign d_cache = d_request && !d_tcm;

  for (genvar w = 0; w < 2; w++) begin : g_touch
    assign touched[w] = (d_be[4*w +: 4] != 4'h0);
  end

  // cache outcome; the tag select is one-hot, the lowest hitting way, and
  // the channels report errors of the used words of that way only
  logic       tag_bad;
  logic       hit;
  logic [1:0] hit_way;
  logic       data_bad;
  logic       data_fixed;
  logic       retry;
  logic       fill;
  logic [3:0] invalid_ways;
  logic [1:0] victim;

  assign tag_bad = |tag_double;
  assign hit = tag_hit;
  assign hit_way = {tag_select[2] || tag_select[3], tag_select[1] || tag_select[3]};
  assign data_bad = |(data_double[0] | data_double[1]);
  assign data_fixed = |(data_single[0] | data_single[1]);

  assign retry = d_cache && tag_bad && !d_retried;
  assign fill = d_cache && !retry && !d_we && (!hit || data_bad);
  assign invalid_ways = ~tag_valid & ~tag_double;

  // A hit way with a bad word holds the line, so it goes before a failing tag.
  always_comb begin
    if (data_bad) begin
      victim = hit_way;
    end else if (tag_bad) begin
      victim = lowest(tag_double[2:0]);
    end else if (|invalid_ways) begin
      victim = lowest(invalid_ways[2:0]);
    end else begin
      victim = plru_victim;
    end
  end

  // stop: a failing tag on the first pass, a load without a good hit, or a
  // store over an uncorrectable word
  assign stop = d_cache && ((tag_bad && !d_retried) || (!d_we && !hit) || data_bad);
  assign stop_victim = victim;
  assign stop_ways = retry ? tag_double : (4'b0001 << victim);
  assign stop_address = d_address;
  assign stop_we = d_we;
  assign stop_be = d_be;
  assign stop_id = d_id;
  assign stop_older = d_older & ~sb_free;

  always_comb begin
    if (retry) begin
      stop_kind = KIND_RETRY;
    end else if (fill) begin
      stop_kind = KIND_FILL;
    end else begin
      stop_kind = KIND_INVAL;
    end
  end

  // TCM outcome
  logic tcm_bad;
  logic tcm_fixed;

  assign tcm_bad = |tcm_double;
  assign tcm_fixed = |tcm_single;

  // merge of the held bytes into the corrected word, with the check bits
  // of the held bytes added to those of the SRAM bytes around them. Each
  // channel gives zero outside its word and in the held lanes, so the three
  // results and the held bytes are simply ORed here.
  logic [63:0]       held_bytes;
  logic [13:0]       held_check;

  for (genvar b = 0; b < 8; b++) begin : g_held
    assign held_bytes[8*b +: 8] = d_held_strobe[b] ? d_held_data[8*b +: 8] : 8'h00;
  end

  logic [63:0]       merged;
  logic [13:0]       sram_check;

  assign merged = data_word[0] | data_word[1] | tcm_word | held_bytes;
  assign sram_check = data_check[0] | data_check[1] | tcm_check;

  always_comb begin
    held_check = '0;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 7; r++) begin
        held_check[7 * (b / 4) + r] = held_check[7 * (b / 4) + r]
                                    ^ (d_held_strobe[b] & (^(d_held_data[8*b +: 8] & ROWS[r * 64 + 8 * (b % 4) +: 8])));
      end
    end
  end

  // the store's own pass
  logic store_write;

  assign store_write = d_tcm ? !tcm_bad : (hit && !data_bad);
  assign sb_pass_valid = d_request && d_we && !retry;
  assign sb_pass_id = d_id;
  assign sb_pass_way = hit_way;
  assign sb_pass_words = store_write ? touched : 2'b00;
  assign sb_pass_data = merged;

  assign plru_set = m_address[10:5];
  assign bg_pass = d_bg;
  assign bg_count = a_new;

  // replacement state: fill completion first, else a hit that finishes
  always_comb begin
    if (miss_plru_touch) begin
      plru_touch = 1'b1;
      plru_touch_set = miss_plru_set;
      plru_touch_way = miss_plru_way;
    end else begin
      plru_touch = d_cache && hit && !stop;
      plru_touch_set = d_address[10:5];
      plru_touch_way = hit_way;
    end
  end

  // ---------------------------------------------------------------------
  // R stage: response with its check bits

  logic        respond;
  logic        respond_err;
  logic        r_load;
  logic        r_err;
  logic [13:0] fill_check;
  logic [77:0] inject_bits;
  logic [77:0] early_bits;
  logic [77:0] other_bits;

  assign respond = d_request && !retry && !fill;

  // The TCM judges only words that it read for the request in D, so an
  // uncorrectable word there is always a TCM access, and the late error
  // needs no address term on its way to the response select.
  assign respond_err = tcm_bad;

  lsu_ecc_enc #(
    .DATA_BITS  (32),
    .CHECK_BITS (7)
  ) u_fill_enc_low (
    .data  (fill_rsp_data[31:0]),
    .check (fill_check[6:0])
  );

  lsu_ecc_enc #(
    .DATA_BITS  (32),
    .CHECK_BITS (7)
  ) u_fill_enc_high (
    .data  (fill_rsp_data[63:32]),
    .check (fill_check[13:7])
  );

  assign r_load = respond || fill_rsp_valid;
  assign r_err = fill_rsp_valid ? fill_rsp_err : respond_err;
  assign inject_response_used = inject_response && r_load;

  // The register takes the merged word unless a fill beat answers or the
  // response is zero (a store or an uncorrectable TCM word). Everything but
  // the channels' results is known early in the cycle, so the held check
  // bits and the injection are added ahead and the late words pass an OR, an
  // XOR and a select.
  //
  // The select is late too, after the TCM's error flags, so it is built once
  // per byte lane and once per check word, each from a store flag of its own
  // (kept apart through synthesis). A single select would drive all 78 bits.
  assign inject_bits = inject_response ? inject_mask : 78'h0;
  assign early_bits = inject_bits ^ {held_check, 64'h0};
  assign other_bits = inject_bits ^ (fill_rsp_valid ? {fill_check, fill_rsp_data} : 78'h0);

  logic [9:0]            lane_we;
  (* keep *) logic [9:0] lane_merge;

  for (genvar l = 0; l < 10; l++) begin : g_lane_we
    (* keep *)
    always_ff @(posedge clk) begin
      lane_we[l] <= m_we;
    end
  end

  assign lane_merge = ~({10{fill_rsp_valid}} | lane_we | {10{respond_err}});

  logic [77:0] merge_bits;

  for (genvar b = 0; b < 8; b++) begin : g_merge_lane
    assign merge_bits[8*b +: 8] = {8{lane_merge[b]}};
  end

  assign merge_bits[70:64] = {7{lane_merge[8]}};
  assign merge_bits[77:71] = {7{lane_merge[9]}};

  // Data and check bits are loaded in every cycle, so that the late
  // decision to respond drives only the valid and error flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_err <= 1'b0;
      rsp_data <= '0;
      rsp_check <= '0;
    end else begin
      rsp_valid <= r_load;
      rsp_err <= r_load && r_err;
      {rsp_check, rsp_data} <= (merge_bits & ({sram_check, merged} ^ early_bits)) | (~merge_bits & other_bits);
    end
  end

  // ---------------------------------------------------------------------
  // error events

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_corrected <= 1'b0;
      event_recovered <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_address <= '0;
      event_tcm <= 1'b0;
    end else begin
      event_corrected <= (d_cache && ((|tag_single) || data_fixed)) || (d_request && d_tcm && tcm_fixed);
      event_recovered <= d_cache && (tag_bad || data_bad);
      event_uncorrectable <= d_request && d_tcm && tcm_bad;
      event_address <= d_address;
      event_tcm <= d_tcm;
    end
  end

  // ---------------------------------------------------------------------
  // assertions

  // Every set of older entries names held entries only. An entry freed at
  // an edge leaves every set at that same edge, the age taken by a request
  // accepted there included, so a store that takes the entry later is never
  // seen as older.
  older_in_a: assert property (@(posedge clk) disable iff (!rst_n) a_valid |-> (a_older & ~sb_valid) == '0);
  older_in_m: assert property (@(posedge clk) disable iff (!rst_n) m_valid |-> (m_older & ~sb_valid) == '0);
  older_in_d: assert property (@(posedge clk) disable iff (!rst_n) d_valid |-> (d_older & ~sb_valid) == '0);
  older_in_miss: assert property (@(posedge clk) disable iff (!rst_n) (miss_busy || x_pending) |-> (miss_x_older & ~sb_valid) == '0);

  for (genvar i = 0; i < 3; i++) begin : g_older_queue
    older_in_queue: assert property (@(posedge clk) disable iff (!rst_n) q_valid[i] |-> (q_older[i] & ~sb_valid) == '0);
  end

endmodule
