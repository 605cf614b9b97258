// AHB-Lite register slave

module prec_ahb_regs
  import prec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  input  logic                 core_in_reset,
  output logic                 cfg_enable,

  output logic                 snap_req,
  output logic                 snap_clear,
  output logic [6:0]           snap_clear_mask,
  input  logic                 snap_ack,
  input  logic [EVENTS*32+6:0] snap_data
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4543;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SCRATCH = 10'h003;
  localparam logic [9:0] WORD_ERRORS = 10'h040;
  localparam logic [9:0] WORD_LAST_COUNT = WORD_ERRORS + 10'(EVENTS);

  // Hold the response state in the two output flops. With neither set the
  // slave is waiting for the core, and error alone is the first ERROR cycle.
  logic resp_ready;
  logic resp_error;
  logic core_wait;
  logic error_first;

  // Hold hreadyout low through reset and its first cycle, so that no
  // transfer completes while the registers behind it are in reset.
  logic started;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign ahb_hreadyout = resp_ready & started;
  assign ahb_hresp = resp_error;
  assign core_wait = ~resp_ready & ~resp_error;
  assign error_first = ~resp_ready & resp_error;

  // synchronize the acknowledge
  // Reset it to 1, so that after a fabric reset no request is raised before
  // the core is seen to drop the acknowledge of an older one.
  logic ack_sync;

  prec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (snap_ack),
    .q     (ack_sync)
  );

  // decode the address phase
  logic       transfer;
  logic       accept;
  logic [9:0] word;
  logic       sel_fabric;
  logic       sel_core;
  logic       bad_access;
  logic       core_refused;
  logic       core_start;

  assign transfer = (ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ);
  assign accept = ahb_hsel & transfer & ahb_hready & resp_ready & started;
  assign word = ahb_haddr[11:2];
  assign sel_fabric = word <= WORD_SCRATCH;
  assign sel_core = (word >= WORD_ERRORS) & (word <= WORD_LAST_COUNT);
  assign bad_access = (ahb_haddr[1:0] != 2'b00) | (ahb_hsize != HSIZE_WORD) | ~(sel_fabric | sel_core);
  assign core_refused = sel_core & core_in_reset;
  assign core_start = sel_core & (~ahb_hwrite | (word == WORD_ERRORS));

  // track the core access
  logic       core_write;
  logic [3:0] core_field;
  logic       core_done;
  logic       core_abort;
  logic       raise_req;

  assign core_abort = core_wait & core_in_reset;
  assign core_done = core_wait & ~core_in_reset & snap_req & ack_sync;
  assign raise_req = core_wait & ~core_in_reset & ~snap_req & ~ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_write <= 1'b0;
      core_field <= '0;
    end else if (accept) begin
      core_write <= ahb_hwrite;
      core_field <= word[3:0];
    end
  end

  // step the response state
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_ready <= 1'b1;
      resp_error <= 1'b0;
    end else if (accept) begin
      if (bad_access | core_refused) begin
        resp_ready <= 1'b0;
        resp_error <= 1'b1;
      end else begin
        resp_ready <= ~core_start;
        resp_error <= 1'b0;
      end
    end else if (error_first) begin
      resp_ready <= 1'b1;
    end else if (core_abort) begin
      resp_error <= 1'b1;
    end else if (core_done) begin
      resp_ready <= 1'b1;
    end else if (resp_ready) begin
      resp_error <= 1'b0;
    end
  end

  // drive the snapshot handshake
  // Leave snap_clear and snap_clear_mask without reset. A reset could move
  // them while the core reads them, and they change only as the request rises.
  always_ff @(posedge clk) begin
    if (reset) begin
      snap_req <= 1'b0;
    end else if (raise_req) begin
      snap_req <= 1'b1;
    end else if (core_done | core_abort) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (raise_req) begin
      snap_clear <= core_write;
      snap_clear_mask <= ahb_hwdata[6:0];
    end
  end

  // write fabric registers in the data phase
  logic        write_ctrl;
  logic        write_scratch;
  logic        enable_next;
  logic [31:0] scratch;
  logic [31:0] scratch_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ctrl <= 1'b0;
      write_scratch <= 1'b0;
    end else begin
      write_ctrl <= accept & ahb_hwrite & ~bad_access & (word == WORD_CTRL);
      write_scratch <= accept & ahb_hwrite & ~bad_access & (word == WORD_SCRATCH);
    end
  end

  assign enable_next = core_in_reset ? 1'b0 : (write_ctrl ? ahb_hwdata[0] : cfg_enable);
  assign scratch_next = write_scratch ? ahb_hwdata : scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= enable_next;
    end
  end

  // gate the scratch register
  logic scratch_clk;

  prec_clock_gate u_scratch_gate (
    .clk     (clk),
    .enable  (write_scratch | reset),
    .scan_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= ahb_hwdata;
    end
  end

  // select read data
  // Read the next values of the fabric registers, so that a read right after
  // a write returns the new data without a wait state.
  logic [31:0] fabric_rdata;
  logic [31:0] core_rdata;
  logic [31:0] rdata_next;
  logic        rdata_load;

  always_comb begin
    case (word[1:0])
      WORD_ID[1:0]: fabric_rdata = ID_VALUE;
      WORD_CTRL[1:0]: fabric_rdata = {31'd0, enable_next};
      WORD_STATUS[1:0]: fabric_rdata = {31'd0, core_in_reset};
      default: fabric_rdata = scratch_next;
    endcase
  end

  // pick the snapshot field
  // Take snap_data only in core_done, once the synchronized acknowledge
  // shows that the core has finished loading it.
  always_comb begin
    core_rdata = {25'd0, snap_data[6:0]};
    for (int i = 0; i < EVENTS; i++) begin
      if (core_field == 4'(i + 1)) begin
        core_rdata = snap_data[7 + 32 * i +: 32];
      end
    end
  end

  assign rdata_next = core_done ? core_rdata : fabric_rdata;
  assign rdata_load = core_done | (accept & ~ahb_hwrite & sel_fabric);

  // register read data
  logic rdata_clk;

  prec_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= rdata_next;
  end

endmodule
