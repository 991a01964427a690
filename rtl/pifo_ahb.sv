// AHB-Lite slave and the fabric end of the register crossing.
module pifo_ahb (
  input  logic        fab_clk,
  input  logic        fab_reset,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CROSSING
  output logic        cross_request,
  output logic [15:0] cross_address,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  input  logic        core_ready
);

  localparam int DATA_BITS = 28;   // no register holds a field above bit 27

  // SYNCHRONIZERS
  logic ready_seen;
  logic acknowledge_seen;

  sync_2ff u_ready_sync (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .data_in  (cross_ack),
    .data_out (acknowledge_seen)
  );

  // ADDRESS PHASE
  // Only aligned word accesses cross, and every other size or alignment is refused here.
  logic idle;
  logic transfer;
  logic transfer_ok;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign transfer_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // TRANSFER STATE
  logic data_phase;        // waiting to raise the request
  logic request_level;     // request raised, waiting for the acknowledge
  logic error_first;       // first cycle of an ERROR response

  assign idle = ~data_phase & ~request_level & ~error_first;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      data_phase <= 1'b0;
      request_level <= 1'b0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (data_phase) begin
      if (ready_seen & ~acknowledge_seen) begin
        data_phase <= 1'b0;
        request_level <= 1'b1;
      end
    end else if (request_level) begin
      if (acknowledge_seen) begin
        request_level <= 1'b0;
        error_first <= cross_error;
        ahb_hreadyout <= ~cross_error;
        ahb_hresp <= cross_error;
      end
    end else if (transfer) begin
      data_phase <= transfer_ok;
      error_first <= ~transfer_ok;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= ~transfer_ok;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // HELD WORDS
  // Write data is valid in the data phase and is taken until the request rises, so the request never
  // rises ahead of the word it carries.
  logic [15:2]          request_address;
  logic                 request_write;
  logic [DATA_BITS-1:0] request_data;

  always_ff @(posedge fab_clk) begin
    if (idle & transfer) begin
      request_address <= ahb_haddr[15:2];
      request_write <= ahb_hwrite;
    end
    if (data_phase) begin
      request_data <= ahb_hwdata[DATA_BITS-1:0];
    end
  end

  // READ DATA
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      ahb_hrdata <= '0;
    end else if (request_level & acknowledge_seen) begin
      ahb_hrdata <= cross_rdata;
    end
  end

  assign cross_request = request_level;
  assign cross_address = {request_address, 2'b00};
  assign cross_write = request_write;
  assign cross_wdata = 32'(request_data);

endmodule
