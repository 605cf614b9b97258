// Testbench helpers

package prec_tb_pkg;

  // Step a xorshift generator, the same in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0) begin
      state = 32'h1234_5678;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] REG_ERRORS = 12'h100;
  localparam logic [11:0] REG_COUNT = 12'h104;

  localparam logic [31:0] ID_VALUE = 32'h5052_4543;

endpackage
