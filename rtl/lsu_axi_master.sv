// AXI4 master with one ID: single-beat write-throughs, taken from the
// held-store buffer in order, and 4-beat wrapping line fills.

module lsu_axi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write-through
  input  logic        through_valid,
  input  logic [31:3] through_address,
  input  logic [63:0] through_data,
  input  logic [7:0]  through_strobe,
  output logic        through_taken,
  output logic        response_done,
  output logic        response_error,

  // line fill
  input  logic        read_request,
  input  logic [31:3] read_address,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_error,

  // write address
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,

  // write data
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,

  // write response
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // read address
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,

  // read data
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // fixed burst attributes
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wlast = 1'b1;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b10;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // write-through: AW and W rise together and are never withdrawn
  assign through_taken = through_valid && (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      if (through_taken) begin
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
      end else begin
        if (axi_awready) begin
          axi_awvalid <= 1'b0;
        end
        if (axi_wready) begin
          axi_wvalid <= 1'b0;
        end
      end
    end
  end

  // Address, data and strobes load through a clock gate, so that the
  // readies, which arrive late from the west edge, drive one gate enable
  // instead of a hundred flop enables.
  logic through_clk;

  lsu_clock_gate u_through_gate (
    .clk         (clk),
    .enable      (through_taken),
    .test_enable (scan_en),
    .gated_clk   (through_clk)
  );

  always_ff @(posedge through_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awaddr <= '0;
      axi_wdata <= '0;
      axi_wstrb <= '0;
    end else begin
      axi_awaddr <= {through_address, 3'b000};
      axi_wdata <= through_data;
      axi_wstrb <= through_strobe;
    end
  end

  // write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_done <= 1'b0;
      response_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_done <= axi_bvalid && axi_bready;
      response_error <= axi_bvalid && axi_bready && (axi_bresp != 2'b00);
    end
  end

  // read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
    end else if (read_request) begin
      axi_arvalid <= 1'b1;
      axi_araddr <= {read_address, 3'b000};
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // read data: the fourth beat ends the fill, and RLAST anywhere else
  // counts as an error beat so that the line is not allocated
  logic [1:0] beat_count;
  logic       beat_take;
  logic       fill_clk;

  assign beat_take = axi_rvalid && axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      beat_count <= '0;
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        axi_rready <= 1'b1;
        beat_count <= '0;
      end else if (beat_take) begin
        axi_rready <= (beat_count != 2'd3);
        beat_count <= beat_count + 2'd1;
      end
      beat_valid <= beat_take;
      beat_error <= beat_take && ((axi_rresp != 2'b00) || (axi_rlast != (beat_count == 2'd3)));
    end
  end

  // fill buffer
  lsu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    beat_data <= axi_rdata;
  end

endmodule
