// Background checker for latent faults in the cache, after the PLC-H
// controller of "Quick Error Detection Tests with Fast Runtimes for
// Effective Post-Silicon Validation and Debug", Section 2.4. Once the
// programmed number of requests has been accepted it reads one data row and
// its tag row in an idle cycle, skipping a set with a store not yet
// compared. A correctable error is written back and an uncorrectable one
// invalidates the line, in a later idle cycle, unless a write has reached
// the set since the read.

module lsu_bg_check (
  input  logic             clk,
  input  logic             rst_n,

  // configuration
  input  logic             enable,
  input  logic [15:0]      interval,
  input  logic             accept,

  // read
  output logic             read_req,
  output logic [7:0]       read_row,
  input  logic             read_grant,
  output logic [5:0]       probe_set,
  input  logic             probe_blocked,

  // write-back
  output logic             wb_req,
  output logic [7:0]       wb_row,
  output logic [3:0]       wb_tag_ways,
  output logic [21:0]      wb_tag_value,
  output logic [3:0]       wb_tag_value_ways,
  output logic [1:0]       wb_way,
  output logic [1:0]       wb_words,
  output logic [63:0]      wb_data,
  input  logic             wb_grant,

  // D stage of the read
  input  logic             pass,
  input  logic [3:0]       tag_single,
  input  logic [3:0]       tag_double,
  input  logic [3:0]       tag_valid,
  input  logic [3:0][21:0] tag_fields,
  input  logic [3:0]       data_single,
  input  logic [3:0]       data_double,
  output logic [3:0]       data_select,
  input  logic [1:0][63:0] data_word,
  input  logic [1:0][1:0]  data_fixed,

  // writes that make the read stale
  input  logic             data_write_seen,
  input  logic [5:0]       data_write_set,
  input  logic             tag_write_seen,
  input  logic [5:0]       tag_write_set,

  // events, one cycle each
  output logic             event_corrected,
  output logic             event_uncorrectable,
  output logic             event_read,
  output logic [7:0]       event_row
);

  typedef enum logic [1:0] {
    IDLE,
    FLIGHT,
    WRITE_BACK
  } state_t;

  state_t      state;
  logic [15:0] count;
  logic        due;
  logic        stale;
  logic        touched;

  assign due = (count >= interval);
  assign probe_set = read_row[7:2];
  assign read_req = enable && (state == IDLE) && due && !probe_blocked;
  // the row in flight, or the one waiting for its write-back
  logic [5:0] watched_set;

  assign watched_set = (state == WRITE_BACK) ? wb_row[7:2] : read_row[7:2];
  assign touched = (data_write_seen && (data_write_set == watched_set)) || (tag_write_seen && (tag_write_set == watched_set));

  // judgment of the row, from the error flags of each way
  logic [3:0]  line_valid;
  logic [3:0]  uncorrectable;
  logic [3:0]  correctable;
  logic [3:0]  way_select;
  logic [1:0]  fix_word;
  logic [21:0] fix_tag;
  logic [1:0]  fix_way;

  for (genvar w = 0; w < 4; w++) begin : g_judge
    logic data_bad;
    logic data_corrected;
    assign line_valid[w] = !tag_double[w] && tag_valid[w];
    assign data_bad = line_valid[w] && data_double[w];
    assign data_corrected = line_valid[w] && data_single[w];
    assign uncorrectable[w] = tag_double[w] || data_bad;
    assign correctable[w] = !uncorrectable[w] && (tag_single[w] || data_corrected);
  end

  // the lowest correctable way, one-hot, all zero when there is none
  assign way_select[0] = correctable[0];
  assign way_select[1] = correctable[1] && !correctable[0];
  assign way_select[2] = correctable[2] && !(|correctable[1:0]);
  assign way_select[3] = correctable[3] && !(|correctable[2:0]);

  // The data channels select the words of that way themselves, and their
  // two results are joined here. Words count only where the line is valid,
  // which is known early and applied last.
  assign data_select = way_select;
  assign fix_word = (data_fixed[0] | data_fixed[1]) & {2{|(way_select & line_valid)}};

  always_comb begin
    fix_tag = '0;
    fix_way = '0;
    for (int w = 0; w < 4; w++) begin
      fix_tag = fix_tag | ({22{way_select[w]}} & tag_fields[w]);
      fix_way = fix_way | ({2{way_select[w]}} & 2'(w));
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      read_row <= '0;
      stale <= 1'b0;
    end else begin
      // The count restarts a cycle after the grant, from its registered
      // copy, because the grant itself is decided late from the port.
      if (event_read) begin
        count <= '0;
      end else if (accept && !due) begin
        count <= count + 16'd1;
      end

      case (state)
        IDLE: begin
          if (read_grant) begin
            state <= FLIGHT;
            stale <= 1'b0;
          end
        end
        FLIGHT: begin
          stale <= stale || touched;
          if (pass) begin
            read_row <= read_row + 8'd1;
            if (!stale && !touched && (|uncorrectable || |correctable)) begin
              state <= WRITE_BACK;
            end else begin
              state <= IDLE;
            end
          end
        end
        WRITE_BACK: begin
          if (wb_grant || touched) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign wb_req = (state == WRITE_BACK) && !touched;

  // pending write-back
  always_ff @(posedge clk) begin
    if (state == FLIGHT && pass) begin
      wb_row <= read_row;
      wb_tag_ways <= uncorrectable | (way_select & tag_single);
      wb_tag_value <= fix_tag;
      wb_tag_value_ways <= way_select & tag_single;
      wb_way <= fix_way;
      wb_words <= fix_word;
      wb_data <= data_word[0] | data_word[1];
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_read <= 1'b0;
      event_row <= '0;
    end else begin
      event_corrected <= pass && (|correctable);
      event_uncorrectable <= pass && (|uncorrectable);
      event_read <= read_grant;
      event_row <= read_row;
    end
  end

endmodule
