// Lockstep checker: the main request sampled at edge t is delayed to meet
// the shadow request sampled at edge t+2, and every field is compared in
// the cycle after. The result marks the store, if any, as checked.

module lsu_lockstep #(
  parameter int ENTRIES = 8,
  localparam int IW = $clog2(ENTRIES)
) (
  input  logic          clk,
  input  logic          rst_n,

  // main core, as seen at the port
  input  logic          m_req_valid,
  input  logic [31:0]   m_req_addr,
  input  logic          m_req_we,
  input  logic [7:0]    m_req_be,
  input  logic [63:0]   m_req_wdata,
  input  logic          m_req_ready,
  input  logic          store_accept,
  input  logic [IW-1:0] store_id,

  // shadow core
  input  logic          s_req_valid,
  input  logic [31:0]   s_req_addr,
  input  logic          s_req_we,
  input  logic [7:0]    s_req_be,
  input  logic [63:0]   s_req_wdata,
  output logic          s_req_ready,

  // result
  output logic          check_valid,
  output logic [IW-1:0] check_id,
  output logic          mismatch,
  output logic          mismatch_event
);

  localparam int FIELDS = 32 + 1 + 8 + 64;

  // main request delay line. The core may present requests while this side
  // is still in reset, and the shadow repeats them, so a stage compares only
  // once it holds a sample taken out of reset.
  logic [2:0]             main_valid;
  logic [2:0]             main_sampled;
  logic [2:0][FIELDS-1:0] main_fields;
  logic [2:0]             main_store;
  logic [2:0][IW-1:0]     main_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= '0;
      main_sampled <= '0;
      main_store <= '0;
    end else begin
      main_valid <= {main_valid[1:0], m_req_valid};
      main_sampled <= {main_sampled[1:0], 1'b1};
      main_store <= {main_store[1:0], store_accept};
    end
  end

  always_ff @(posedge clk) begin
    main_fields <= {main_fields[1:0], m_req_addr, m_req_we, m_req_be, m_req_wdata};
    main_id <= {main_id[1:0], store_id};
  end

  // shadow request register
  logic              shadow_valid;
  logic [FIELDS-1:0] shadow_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else begin
      shadow_valid <= s_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    shadow_fields <= {s_req_addr, s_req_we, s_req_be, s_req_wdata};
  end

  // comparison
  logic differ;

  assign differ = main_sampled[2] && ((main_valid[2] != shadow_valid) || (main_valid[2] && (main_fields[2] != shadow_fields)));
  assign check_valid = main_store[2];
  assign check_id = main_id[2];

  // cleared at the edge, since mismatch gates the TCM drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      mismatch <= mismatch || differ;
      mismatch_event <= differ;
    end
  end

  // the shadow sees the main core's ready two cycles late
  logic ready_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= 1'b0;
      s_req_ready <= 1'b0;
    end else begin
      ready_delay <= m_req_ready;
      s_req_ready <= ready_delay;
    end
  end

endmodule
