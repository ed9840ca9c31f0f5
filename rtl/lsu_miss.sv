// Miss unit: it handles the request that stopped in D while the pipeline
// holds. A failing tag is written invalid and the request repeated, and a
// store over an uncorrectable word invalidates its line. A load miss waits
// for every older store, invalidates the victim, fetches the line as a
// wrapping burst, answers the load from the first beat and validates the tag
// only if every beat was OKAY. After reset it sweeps the tags invalid.

module lsu_miss #(
  parameter int ENTRIES = 8,
  localparam int IW = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,

  // request stopped in D
  input  logic               stop,
  input  logic [1:0]         stop_kind,
  input  logic [1:0]         stop_victim,
  input  logic [3:0]         stop_ways,
  input  logic [31:3]        stop_address,
  input  logic               stop_we,
  input  logic [7:0]         stop_be,
  input  logic [IW-1:0]      stop_id,
  input  logic [ENTRIES-1:0] stop_older,
  input  logic [ENTRIES-1:0] sb_free,
  input  logic               through_pending,

  // state
  output logic               sweep_active,
  output logic               sweep_last,
  output logic               busy,

  // array writes
  output logic               tag_write,
  output logic [3:0]         tag_ways,
  output logic [5:0]         tag_set,
  output logic [21:0]        tag_value,
  output logic [3:0]         tag_value_ways,
  output logic               data_write,
  output logic [1:0]         data_way,
  output logic [7:0]         data_row,
  output logic [63:0]        data,

  // the stopped request, for reissue
  output logic [31:3]        x_address,
  output logic               x_we,
  output logic [7:0]         x_be,
  output logic [IW-1:0]      x_id,
  output logic [ENTRIES-1:0] x_older,

  // AXI read channel
  output logic               read_request,
  output logic [31:3]        read_address,
  input  logic               beat_valid,
  input  logic [63:0]        beat_data,
  input  logic               beat_error,

  // load response from the fill
  output logic               fill_rsp_valid,
  output logic               fill_rsp_err,
  output logic [63:0]        fill_rsp_data,

  // replacement state and events
  output logic               plru_touch,
  output logic [5:0]         plru_set,
  output logic [1:0]         plru_way,
  output logic               fill_error
);

  localparam logic [1:0] KIND_FILL = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    INVALIDATE,
    WAIT,
    CLEAR,
    REQUEST,
    BEATS,
    VALIDATE
  } state_t;

  state_t     state;
  logic [5:0] sweep_row;
  logic [3:0] ways;
  logic [1:0] victim;
  logic [1:0] beat_count;
  logic       beat_failed;

  // reset sweep
  assign sweep_last = sweep_active && (sweep_row == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_active <= !sweep_last;
      sweep_row <= sweep_row + 6'd1;
    end
  end

  // stopped request: follow D while idle, so that the stop only steers the state
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      x_address <= stop_address;
      x_we <= stop_we;
      x_be <= stop_be;
      x_id <= stop_id;
      x_older <= stop_older;
      victim <= stop_victim;
      ways <= stop_ways;
    end else begin
      x_older <= x_older & ~sb_free;
    end
  end

  // sequence
  logic last_beat;

  assign last_beat = beat_valid && (beat_count == 2'd3);

  // The state clears at the clk edge, because a reissue after the fill
  // picks the request that reads the TCM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beat_count <= '0;
      beat_failed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (stop && stop_kind == KIND_FILL) begin
            state <= WAIT;
          end else if (stop) begin
            state <= INVALIDATE;
          end
        end
        INVALIDATE: begin
          state <= IDLE;
        end
        WAIT: begin
          if (!(|x_older) && !through_pending) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= REQUEST;
        end
        REQUEST: begin
          state <= BEATS;
          beat_count <= '0;
          beat_failed <= 1'b0;
        end
        BEATS: begin
          if (beat_valid) begin
            beat_count <= beat_count + 2'd1;
            beat_failed <= beat_failed || beat_error;
          end
          if (last_beat) begin
            state <= VALIDATE;
          end
        end
        VALIDATE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign read_request = (state == REQUEST);
  assign read_address = x_address;

  // tag writes: sweep, failing ways, victim before the first beat, new tag
  // after the last beat when every beat was OKAY
  always_comb begin
    tag_write = 1'b0;
    tag_ways = ways;
    tag_set = x_address[10:5];
    tag_value = {1'b1, x_address[31:11]};
    tag_value_ways = 4'h0;
    if (sweep_active) begin
      tag_write = 1'b1;
      tag_ways = 4'hF;
      tag_set = sweep_row;
    end else if (state == INVALIDATE || state == CLEAR) begin
      tag_write = 1'b1;
    end else if (state == VALIDATE && !beat_failed) begin
      tag_write = 1'b1;
      tag_value_ways = ways;
    end
  end

  // fill beats go straight into the victim way
  assign data_write = (state == BEATS) && beat_valid;
  assign data_way = victim;
  assign data_row = {x_address[10:5], x_address[4:3] + beat_count};
  assign data = beat_data;

  assign fill_rsp_valid = (state == BEATS) && beat_valid && (beat_count == 2'd0);
  assign fill_rsp_err = beat_error;
  assign fill_rsp_data = beat_error ? 64'h0 : beat_data;

  assign plru_touch = (state == VALIDATE) && !beat_failed;
  assign plru_set = x_address[10:5];
  assign plru_way = victim;
  assign fill_error = (state == VALIDATE) && beat_failed;

endmodule
