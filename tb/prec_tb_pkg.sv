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

  // Stall coverage, filled by the sequencer probe where it is bound
  localparam int STALL_BINS = 18;
  localparam int BIN_WINDOW_FETCH = 12;
  localparam int BIN_PRB_FETCH = 14;
  localparam int BIN_PRB_FIRST = 16;
  localparam int BIN_SWAP = 17;

  bit probe_bound = 0;
  bit framer_stall = 0;
  int stall_hits [STALL_BINS];

  function automatic string stall_bin_name(input int index);
    if (index < BIN_WINDOW_FETCH) begin
      return $sformatf("slot r=%0d of a pass", index);
    end
    case (index)
      BIN_WINDOW_FETCH: return "window prefetch, half 0";
      BIN_WINDOW_FETCH + 1: return "window prefetch, half 1";
      BIN_PRB_FETCH: return "prefetch of the next PRB, half 0";
      BIN_PRB_FETCH + 1: return "prefetch of the next PRB, half 1";
      BIN_PRB_FIRST: return "first slot of a PRB after the first";
      default: return "weight swap";
    endcase
  endfunction

endpackage
