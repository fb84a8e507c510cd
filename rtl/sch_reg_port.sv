// ==============================================================================
// sch_reg_port.sv : register port handshake and its clock crossing
// ==============================================================================

module sch_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_clear_n,
  input  logic        core_clk,
  input  logic        core_clear_n,
  input  logic        core_released,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request_open;
  logic        request_taken;
  logic        acknowledged;
  logic        done_seen;
  logic        core_ready;
  logic        core_done;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        request_seen;

  // ----------------------------------------------------------------------------
  // Crossing
  // ----------------------------------------------------------------------------

  // The request level crosses to core_clk and the done level comes back. The
  // command and the read data are held on their own side while those levels
  // are high, so they are sampled only after the level has been synchronised.
  sch_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_clear_n),
    .d     (request_open),
    .q     (request_seen)
  );

  sch_sync #(.WIDTH(1)) u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_clear_n),
    .d     (access_done),
    .q     (done_seen)
  );

  // core_ready falls with the core reset pin and rises two reg_clk edges after
  // the released core reset. A done that the core raised before its reset can
  // still be in u_done_sync, so done_seen counts only while core_ready is high.
  // By then both stages of u_done_sync hold samples taken after the core reset
  // cleared access_done, however short the reset was.
  sch_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (reg_clk),
    .rst_n (core_clear_n),
    .d     (core_released),
    .q     (core_ready)
  );

  assign core_done = done_seen & core_ready;

  // ----------------------------------------------------------------------------
  // Core-side command
  // ----------------------------------------------------------------------------

  // The held command is copied into core_clk registers when the synchronised
  // request rises, and the access starts a cycle later, so no core logic
  // decodes a reg_clk register directly. The request copy has no reset,
  // because the synchroniser it follows is cleared from the core reset pin.
  always_ff @(posedge core_clk) begin
    access_request <= request_seen;
    if (request_seen && !access_request) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Four-phase handshake
  // ----------------------------------------------------------------------------

  // States as {request_taken, request_open}: idle 00, open 11, acknowledged
  // 10. request_open falls in the edge that acknowledges, so the core never
  // sees that request again, while an open request is made once after a
  // core reset. The acknowledged state ends only at an edge that samples
  // reg_req low, so a request still held across a core reset stays the
  // access that was answered: reg_ack is 0 while the core is in reset and
  // 1 again once core_ready rises, until the host lowers reg_req. In idle a
  // request is therefore always one that rose after reg_req was seen low,
  // and it is taken once the done level of the last access has fallen.
  // core_ready falls asynchronously, so the only step that reads it changes
  // one state bit, and the read data is taken on done_seen alone.
  assign acknowledged = request_taken & ~request_open;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_taken <= 1'b0;
      request_open  <= 1'b0;
      held_write    <= 1'b0;
      held_addr     <= '0;
      held_wdata    <= '0;
      reg_rdata     <= '0;
      reg_error     <= 1'b0;
    end else begin
      if (!request_taken) begin
        if (reg_req && !done_seen) begin
          request_taken <= 1'b1;
          request_open  <= 1'b1;
          held_write    <= reg_write;
          held_addr     <= reg_addr;
          held_wdata    <= reg_wdata;
        end
      end else if (request_open) begin
        if (done_seen) begin
          reg_rdata <= access_rdata;
          reg_error <= access_error;
        end
        if (core_done) begin
          request_open <= 1'b0;
        end
      end else if (!reg_req) begin
        request_taken <= 1'b0;
      end
    end
  end

  // No acknowledgment while the core is in reset
  assign reg_ack = acknowledged & core_ready & reg_rst_n;

endmodule
