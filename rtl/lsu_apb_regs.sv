// APB registers. The pclk side decodes each transfer, answers PARAM and
// IRQ_ENABLE itself and drives irq. Every other register lives on the clk
// side, where its events arrive, and is reached through a four-phase
// request and acknowledge pair of synchronized levels. The request's
// payload and the read data are held stable while the handshake is open,
// so they cross without synchronizers. The clk side answers only after it
// has seen the request low once since its reset, and the pclk side fails
// transfers at once while that clk-side state is not up.

module lsu_apb_regs #(
  parameter int          ENTRIES  = 8,
  parameter logic [31:0] TCM_BASE = 32'h2000_0000
) (
  // APB side
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // clk side
  input  logic         clk,
  input  logic         rst_n,

  // events, one clk cycle each
  input  logic         event_corrected,
  input  logic         event_recovered,
  input  logic         event_uncorrectable,
  input  logic [31:3]  event_address,
  input  logic         event_tcm,
  input  logic         main_error,
  input  logic         shadow_error,
  input  logic         bg_corrected,
  input  logic         bg_uncorrectable,
  input  logic         bg_read,
  input  logic [7:0]   bg_row,
  input  logic         lockstep_event,
  input  logic         write_error,
  input  logic         fill_error,
  input  logic         fault_lockstep,
  input  logic         fault_uncorrectable,

  // configuration
  output logic         bg_enable,
  output logic [15:0]  bg_interval,

  // injection
  output logic         inject_data,
  output logic         inject_tag,
  output logic         inject_tcm,
  output logic         inject_response,
  output logic         inject_delay,
  output logic [38:0]  inject_word_mask,
  output logic [27:0]  inject_tag_mask,
  output logic [77:0]  inject_response_mask,
  input  logic         inject_data_used,
  input  logic         inject_tag_used,
  input  logic         inject_tcm_used,
  input  logic         inject_response_used,
  input  logic         inject_delay_used
);

  // word offsets
  localparam logic [9:0] PARAM          = 10'h000;
  localparam logic [9:0] IRQ_ENABLE     = 10'h001;
  localparam logic [9:0] STATUS         = 10'h002;
  localparam logic [9:0] BG_CONTROL     = 10'h003;
  localparam logic [9:0] INJECT         = 10'h004;
  localparam logic [9:0] ERROR_ADDRESS  = 10'h005;
  localparam logic [9:0] ERROR_INFO     = 10'h006;
  localparam logic [9:0] COUNT_FIRST    = 10'h008;
  localparam logic [9:0] COUNT_LAST     = 10'h010;

  localparam int COUNTERS = 9;
  localparam int STATUS_BITS = 9;

  // ---------------------------------------------------------------------
  // APB side

  typedef enum logic [1:0] {
    P_IDLE,
    P_OPEN,
    P_WAIT
  } pstate_t;

  pstate_t          pstate;
  logic             request;
  logic             alive_sync;
  logic             acknowledge_sync;
  logic [8:0]       status_sync;
  logic [8:0]       irq_enable;
  logic             payload_write;
  logic [9:0]       payload_index;
  logic [31:0]      payload_data;
  logic [31:0]      read_hold;
  logic             setup;
  logic [9:0]       index;
  logic             local_register;
  logic             remote_register;
  logic [31:0]      local_value;

  // The synchronizers restart from zero after prst_n, so clk-side transfers
  // wait until they have refilled instead of failing on a stale alive.
  logic [1:0] refill;
  logic       settled;

  assign settled = (refill == 2'd3);
  // A setup phase that came while the reset synchronizer still held this
  // side is taken from its access phase, which keeps the same address and
  // data, so that a transfer right after prst_n is not lost.
  assign setup = apb_psel && (!apb_penable || !apb_pready) && (pstate == P_IDLE);
  assign index = apb_paddr;
  assign local_register = (index == PARAM) || (index == IRQ_ENABLE);
  assign remote_register = (index >= STATUS && index <= ERROR_INFO) || (index >= COUNT_FIRST && index <= COUNT_LAST);
  assign local_value = (index == PARAM) ? {TCM_BASE[31:12], 8'h00, 4'(ENTRIES)} : {23'h0, irq_enable};

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pstate <= P_IDLE;
      refill <= '0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      irq <= 1'b0;
    end else begin
      if (!settled) begin
        refill <= refill + 2'd1;
      end
      apb_pready <= 1'b0;
      irq <= |(status_sync & irq_enable);
      case (pstate)
        P_IDLE: begin
          if (setup) begin
            if (local_register) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata <= apb_pwrite ? 32'h0 : local_value;
            end else if (remote_register && (alive_sync || !settled)) begin
              pstate <= P_OPEN;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end
          end
        end
        P_OPEN: begin
          // wait for the previous handshake to return to zero
          if (settled && !alive_sync) begin
            pstate <= P_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (settled && !acknowledge_sync) begin
            pstate <= P_WAIT;
            request <= 1'b1;
          end
        end
        P_WAIT: begin
          if (acknowledge_sync) begin
            pstate <= P_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= payload_write ? 32'h0 : read_hold;
          end else if (!alive_sync) begin
            pstate <= P_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end
        default: begin
          pstate <= P_IDLE;
        end
      endcase
    end
  end

  // payload and IRQ_ENABLE, on gated pclk
  logic payload_clk;
  logic irq_enable_clk;

  lsu_clock_gate u_payload_gate (
    .clk         (pclk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_write <= apb_pwrite;
    payload_index <= index;
    payload_data <= apb_pwdata;
  end

  lsu_clock_gate u_irq_enable_gate (
    .clk         (pclk),
    .enable      (setup && apb_pwrite && (index == IRQ_ENABLE)),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge prst_n) begin
    if (!prst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= apb_pwdata[8:0];
    end
  end

  // ---------------------------------------------------------------------
  // crossings

  logic       alive;
  logic       acknowledge;
  logic       request_sync;
  logic [8:0] status;

  lsu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  lsu_sync #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({alive, acknowledge}),
    .q     ({alive_sync, acknowledge_sync})
  );

  lsu_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (status),
    .q     (status_sync)
  );

  // ---------------------------------------------------------------------
  // clk side: handshake

  logic operation;
  logic op_write;

  assign operation = alive && request_sync && !acknowledge;
  assign op_write = operation && payload_write;

  // reserved bits of BG_CONTROL and INJECT
  logic unused_payload;

  assign unused_payload = ^{payload_data[15], payload_data[7]};

  // The synchronizer's own reset value says nothing about the request, so
  // alive waits until it has been refilled from the APB side.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      alive <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (settle == 2'd3 && !request_sync) begin
        alive <= 1'b1;
      end
      if (operation) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // status
  logic       corrected_seen;
  logic       recovered_seen;
  logic       write_error_seen;
  logic       fill_error_seen;
  logic       bg_error_seen;
  logic       capture_valid;
  logic [2:0] inject_target;
  logic       inject_armed;
  logic       inject_pending;
  logic [4:0] clear_status;

  assign inject_armed = (inject_target != 3'd0) && (inject_target <= 3'd5);
  assign status = {inject_pending, capture_valid, bg_error_seen, fill_error_seen, write_error_seen, fault_lockstep, fault_uncorrectable, recovered_seen, corrected_seen};
  assign clear_status = (op_write && payload_index == STATUS) ? {payload_data[6:4], payload_data[1:0]} : 5'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_seen <= 1'b0;
      recovered_seen <= 1'b0;
      write_error_seen <= 1'b0;
      fill_error_seen <= 1'b0;
      bg_error_seen <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      // Registered, because every status bit feeds a synchronizer
      inject_pending <= inject_armed;
      corrected_seen <= event_corrected || (corrected_seen && !clear_status[0]);
      recovered_seen <= event_recovered || (recovered_seen && !clear_status[1]);
      write_error_seen <= write_error || (write_error_seen && !clear_status[2]);
      fill_error_seen <= fill_error || (fill_error_seen && !clear_status[3]);
      bg_error_seen <= bg_corrected || bg_uncorrectable || (bg_error_seen && !clear_status[4]);
    end
  end

  // configuration and injection, on a gated clk
  logic       config_clk;
  logic       inject_double;
  logic [6:0] first_bit;
  logic [6:0] second_bit;

  lsu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (op_write && (payload_index == BG_CONTROL || payload_index == INJECT)),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // The word mask is decoded as INJECT is written, so that the SRAM write
  // words in the channels take it straight from flops.
  logic [38:0] first_mask;
  logic [38:0] second_mask;

  for (genvar i = 0; i < 39; i++) begin : g_word_mask
    assign first_mask[i] = (payload_data[14:8] == 7'(i));
    assign second_mask[i] = payload_data[3] && (payload_data[22:16] == 7'(i));
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_enable <= 1'b0;
      bg_interval <= '0;
      inject_double <= 1'b0;
      first_bit <= '0;
      second_bit <= '0;
    end else if (payload_index == BG_CONTROL) begin
      bg_enable <= payload_data[0];
      bg_interval <= payload_data[31:16];
    end else begin
      inject_double <= payload_data[3];
      first_bit <= payload_data[14:8];
      second_bit <= payload_data[22:16];
    end
  end

  // The mask takes no reset. It is used only while a target is armed, and
  // arming loads it, so a reset between edges cannot change the word that
  // the TCM pin flops load.
  always_ff @(posedge config_clk) begin
    if (payload_index != BG_CONTROL) begin
      inject_word_mask <= first_mask | second_mask;
    end
  end

  // The use of an injection is registered before it clears the target, and
  // the target is masked in between, so that it is taken exactly once. Each
  // target's flag is a flop of its own, loaded with the value that the
  // target and the use give after the edge, so that the arrays in the
  // channels take it straight from a flop.
  logic       inject_consumed;
  logic       consumed_next;
  logic [2:0] target_next;

  assign consumed_next = inject_data_used || inject_tag_used || inject_tcm_used || inject_response_used || inject_delay_used;

  always_comb begin
    if (op_write && payload_index == INJECT) begin
      target_next = payload_data[2:0];
    end else if (inject_consumed) begin
      target_next = 3'd0;
    end else begin
      target_next = inject_target;
    end
  end

  // cleared at the edge, since inject_tcm chooses the TCM's write word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_consumed <= 1'b0;
      inject_target <= 3'd0;
      inject_data <= 1'b0;
      inject_tag <= 1'b0;
      inject_tcm <= 1'b0;
      inject_response <= 1'b0;
      inject_delay <= 1'b0;
    end else begin
      inject_consumed <= consumed_next;
      inject_target <= target_next;
      inject_data <= (target_next == 3'd1) && !consumed_next;
      inject_tag <= (target_next == 3'd2) && !consumed_next;
      inject_tcm <= (target_next == 3'd3) && !consumed_next;
      inject_response <= (target_next == 3'd4) && !consumed_next;
      inject_delay <= (target_next == 3'd5) && !consumed_next;
    end
  end

  for (genvar i = 0; i < 78; i++) begin : g_response_mask
    assign inject_response_mask[i] = (first_bit == 7'(i));
  end

  assign inject_tag_mask = inject_word_mask[27:0];

  // error capture: access first, then the background checker, then the
  // response checks
  logic [31:3] capture_address;
  logic [2:0]  capture_source;
  logic        capture_uncorrectable;
  logic        release_capture;
  logic        access_event;
  logic        bg_event;

  assign release_capture = op_write && (payload_index == ERROR_INFO);
  assign access_event = event_corrected || event_recovered || event_uncorrectable;
  assign bg_event = bg_corrected || bg_uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_address <= '0;
      capture_source <= '0;
      capture_uncorrectable <= 1'b0;
    end else if (release_capture) begin
      capture_valid <= 1'b0;
    end else if (!capture_valid) begin
      if (access_event) begin
        capture_valid <= 1'b1;
        capture_address <= event_address;
        capture_source <= event_tcm ? 3'd2 : 3'd1;
        capture_uncorrectable <= event_recovered || event_uncorrectable;
      end else if (bg_event) begin
        capture_valid <= 1'b1;
        capture_address <= {21'h0, bg_row};
        capture_source <= 3'd3;
        capture_uncorrectable <= bg_uncorrectable;
      end else if (main_error || shadow_error) begin
        capture_valid <= 1'b1;
        capture_address <= '0;
        capture_source <= main_error ? 3'd4 : 3'd5;
        capture_uncorrectable <= 1'b1;
      end
    end
  end

  // Counters saturate. A clear in the same cycle as an event wins.
  logic [COUNTERS-1:0]       clear_count;
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][15:0] count;

  assign increment[0] = {1'b0, event_corrected};
  assign increment[1] = {1'b0, event_recovered};
  assign increment[2] = 2'(event_uncorrectable) + 2'(main_error) + 2'(shadow_error);
  assign increment[3] = {1'b0, bg_corrected};
  assign increment[4] = {1'b0, bg_uncorrectable};
  assign increment[5] = {1'b0, lockstep_event};
  assign increment[6] = {1'b0, write_error};
  assign increment[7] = {1'b0, fill_error};
  assign increment[8] = {1'b0, bg_read};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [16:0] sum;
    assign clear_count[c] = op_write && (payload_index == COUNT_FIRST + 10'(c));
    assign sum = {1'b0, count[c]} + {15'h0, increment[c]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
      end else if (clear_count[c]) begin
        count[c] <= '0;
      end else if (sum[16]) begin
        count[c] <= 16'hFFFF;
      end else begin
        count[c] <= sum[15:0];
      end
    end
  end

  // read data, held for the APB side
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    case (payload_index)
      STATUS: begin
        read_value = {23'h0, status};
      end
      BG_CONTROL: begin
        read_value = {bg_interval, 15'h0, bg_enable};
      end
      INJECT: begin
        read_value = {inject_pending, 8'h0, second_bit, 1'b0, first_bit, 4'h0, inject_double, inject_target};
      end
      ERROR_ADDRESS: begin
        read_value = {capture_address, 3'b000};
      end
      ERROR_INFO: begin
        read_value = {27'h0, capture_uncorrectable, capture_source, capture_valid};
      end
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (payload_index == COUNT_FIRST + 10'(c)) begin
            read_value = {16'h0, count[c]};
          end
        end
      end
    endcase
  end

  lsu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (operation),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
