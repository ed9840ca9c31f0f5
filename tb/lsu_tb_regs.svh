// APB register map and register-level tasks, included in lsu_tb

localparam logic [11:0] REG_PARAM = 12'h000;
localparam logic [11:0] REG_IRQ_ENABLE = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_BG_CONTROL = 12'h00C;
localparam logic [11:0] REG_INJECT = 12'h010;
localparam logic [11:0] REG_ERROR_ADDRESS = 12'h014;
localparam logic [11:0] REG_ERROR_INFO = 12'h018;
localparam logic [11:0] REG_CORRECTED_COUNT = 12'h020;
localparam logic [11:0] REG_RECOVERED_COUNT = 12'h024;
localparam logic [11:0] REG_UNCORRECTABLE_COUNT = 12'h028;
localparam logic [11:0] REG_BG_CORRECTED_COUNT = 12'h02C;
localparam logic [11:0] REG_BG_UNCORRECTABLE_COUNT = 12'h030;
localparam logic [11:0] REG_LOCKSTEP_COUNT = 12'h034;
localparam logic [11:0] REG_WRITE_ERROR_COUNT = 12'h038;
localparam logic [11:0] REG_FILL_ERROR_COUNT = 12'h03C;
localparam logic [11:0] REG_BG_READ_COUNT = 12'h040;

// STATUS bits
localparam int ST_CORRECTED = 0;
localparam int ST_RECOVERED = 1;
localparam int ST_UNCORRECTABLE = 2;
localparam int ST_LOCKSTEP = 3;
localparam int ST_WRITE_ERROR = 4;
localparam int ST_FILL_ERROR = 5;
localparam int ST_BG_ERROR = 6;
localparam int ST_CAPTURE = 7;
localparam int ST_INJECT_PENDING = 8;

// injection targets
localparam int TARGET_DATA = 1;
localparam int TARGET_TAG = 2;
localparam int TARGET_TCM = 3;
localparam int TARGET_RESPONSE = 4;
localparam int TARGET_SHADOW = 5;

// ERROR_INFO sources
localparam int SOURCE_CACHE = 1;
localparam int SOURCE_TCM = 2;
localparam int SOURCE_BACKGROUND = 3;
localparam int SOURCE_RESPONSE = 4;
localparam int SOURCE_SHADOW = 5;

function automatic logic [31:0] inject_value(int unsigned target, bit double_bit, int unsigned first_bit,
                                             int unsigned second_bit);
  logic [31:0] value;
  value = '0;
  value[2:0] = 3'(target);
  value[3] = double_bit;
  value[14:8] = 7'(first_bit);
  value[22:16] = 7'(second_bit);
  return value;
endfunction

// Arm an injection and tell the model which write or response takes it. With model_takes low the
// test places the error in the model itself, for writes whose order the model cannot see.
task automatic inject(int unsigned target, bit double_bit, int unsigned first_bit, int unsigned second_bit = 0,
                      bit model_takes = 1);
  logic [31:0] readback;
  apb_write(REG_INJECT, inject_value(target, double_bit, first_bit, second_bit));
  if (!model_takes)
    return;
  case (target)
    TARGET_DATA: model.inject_data = double_bit ? 2 : 1;
    TARGET_TAG: model.inject_tag = double_bit ? 2 : 1;
    TARGET_TCM: model.inject_tcm = double_bit ? 2 : 1;
    TARGET_RESPONSE: model.inject_response_bit = int'(first_bit);
    TARGET_SHADOW: shadow_flip_bit = int'(first_bit);
    default: ;
  endcase
endtask

task automatic expect_inject_used(string where);
  apb_expect(REG_INJECT, 32'h0, 32'h8000_0000, {where, ": INJECT.PENDING after the injection was used"});
endtask

// counters against the model
task automatic expect_counters(string where);
  logic [31:0] data;
  apb_expect(REG_CORRECTED_COUNT, model.corrected_count, 32'hFFFF_FFFF, {where, ": CORRECTED_COUNT"});
  apb_expect(REG_RECOVERED_COUNT, model.recovered_count, 32'hFFFF_FFFF, {where, ": RECOVERED_COUNT"});
  apb_read(REG_UNCORRECTABLE_COUNT, data);
  if (data < model.uncorrectable_count || data > model.uncorrectable_count + model.uncorrectable_slack)
    fail($sformatf("%s: UNCORRECTABLE_COUNT %0d, expected %0d to %0d", where, data, model.uncorrectable_count,
                   model.uncorrectable_count + model.uncorrectable_slack));
  apb_expect(REG_FILL_ERROR_COUNT, model.fill_error_count, 32'hFFFF_FFFF, {where, ": FILL_ERROR_COUNT"});
  apb_expect(REG_WRITE_ERROR_COUNT, model.write_error_count, 32'hFFFF_FFFF, {where, ": WRITE_ERROR_COUNT"});
  apb_expect(REG_LOCKSTEP_COUNT, lockstep_cycles, 32'hFFFF_FFFF, {where, ": LOCKSTEP_COUNT"});
endtask

task automatic clear_counters();
  apb_write(REG_CORRECTED_COUNT, 32'h0);
  apb_write(REG_RECOVERED_COUNT, 32'h0);
  apb_write(REG_UNCORRECTABLE_COUNT, 32'h0);
  apb_write(REG_BG_CORRECTED_COUNT, 32'h0);
  apb_write(REG_BG_UNCORRECTABLE_COUNT, 32'h0);
  apb_write(REG_LOCKSTEP_COUNT, 32'h0);
  apb_write(REG_WRITE_ERROR_COUNT, 32'h0);
  apb_write(REG_FILL_ERROR_COUNT, 32'h0);
  apb_write(REG_BG_READ_COUNT, 32'h0);
  apb_write(REG_ERROR_INFO, 32'h0);
  apb_write(REG_STATUS, 32'h0000_01FF);
  model.corrected_count = 0;
  model.recovered_count = 0;
  model.uncorrectable_count = 0;
  model.uncorrectable_slack = 0;
  model.fill_error_count = 0;
  model.write_error_count = 0;
  lockstep_cycles = 0;
endtask

// the capture of the first counted event
task automatic expect_capture(logic [31:0] addr, int unsigned source, bit uncorrectable, string where);
  logic [31:0] expected;
  apb_expect(REG_ERROR_ADDRESS, {addr[31:3], 3'b000}, 32'hFFFF_FFF8, {where, ": ERROR_ADDRESS"});
  expected = '0;
  expected[0] = 1'b1;
  expected[3:1] = 3'(source);
  expected[4] = uncorrectable;
  apb_expect(REG_ERROR_INFO, expected, 32'h0000_001F, {where, ": ERROR_INFO"});
  apb_expect(REG_STATUS, 32'h80, 32'h80, {where, ": STATUS.CAPTURE"});
endtask

task automatic release_capture();
  apb_write(REG_ERROR_INFO, 32'h0);
endtask

task automatic wait_irq(bit level, string where);
  int unsigned waited;
  waited = 0;
  while (irq !== level) begin
    @(posedge pclk);
    waited++;
    if (waited > 8) begin
      fail($sformatf("%s: irq did not go %b within 8 pclk cycles", where, level));
      return;
    end
  end
endtask
