// Register port bridge

module atn_reg_bridge
  import atn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // access to the core, held while the request is up
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [38:0] request_data,
  output logic [10:0] request_index,
  input  logic        acknowledge,
  input  logic [31:0] read_data,

  // core state for STATUS
  input  logic [6:0]  status,
  input  logic        core_state_n
);

  logic        ack_sync;
  logic [6:0]  status_sync;
  logic        core_state_sync;

  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        request_q;
  logic        quiet_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [38:0] request_data_q;
  logic [10:0] request_index_q;
  logic [10:0] pos_addr_q;
  logic [31:0] pos_lo_q;

  logic        start;
  logic        local_access;
  logic [31:0] local_value;
  logic [31:0] status_value;

  // Crossings from the core
  atn_sync u_ack_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  for (genvar b = 0; b < 7; b++) begin : g_status
    atn_sync u_status_sync (
      .clk (clk),
      .d   (status[b]),
      .q   (status_sync[b])
    );
  end

  atn_sync u_core_state_sync (
    .clk (clk),
    .d   (core_state_n),
    .q   (core_state_sync)
  );

  assign status_value = {23'd0, !core_state_sync, 1'b0, status_sync};

  // Addresses answered here
  always_comb begin
    local_access = 1'b1;
    local_value = 32'd0;
    case (reg_addr)
      ADDR_STATUS: begin
        local_access = !reg_write;
        local_value = status_value;
      end
      ADDR_ID: local_value = ATN_ID;
      ADDR_POS_ADDR: local_value = {21'd0, pos_addr_q};
      ADDR_POS_LO: local_value = pos_lo_q;
      ADDR_POS_HI: local_access = 1'b0;
      ADDR_POS_READ: local_access = reg_write;
      default: local_access = (reg_addr > ADDR_CONTROL);
    endcase
  end

  // An access for the core starts only once the core is idle: no request held and its
  // acknowledge low. Accesses answered here need neither.
  assign start = reg_req & !reg_ack_q & (local_access | (!request_q & !ack_sync));

  // A register reset lowers reg_ack and clears the register domain's own state, but a
  // request that has reached the core, with the core out of reset, stays up until the
  // core acknowledges it, so that the core completes the access. It is then quiet: it
  // raises no reg_ack and returns no read data. At power-up the core is in reset, so the
  // reset clears the request once the core's reset state has crossed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack_q <= 1'b0;
      quiet_q <= 1'b1;
      request_q <= request_q & core_state_sync & !ack_sync;
      pos_addr_q <= '0;
      pos_lo_q <= '0;
    end else begin
      if (start && local_access) begin
        reg_ack_q <= 1'b1;
        if (reg_write && reg_addr == ADDR_POS_ADDR)
          pos_addr_q <= reg_wdata[10:0];
        if (reg_write && reg_addr == ADDR_POS_LO)
          pos_lo_q <= reg_wdata;
      end else if (start) begin
        request_q <= 1'b1;
        quiet_q <= 1'b0;
      end else if (request_q && ack_sync) begin
        request_q <= 1'b0;
        if (!quiet_q)
          reg_ack_q <= 1'b1;
      end else if (reg_ack_q && !reg_req) begin
        reg_ack_q <= 1'b0;
      end
    end
  end

  // Hold the access, with a POS_HI write carrying the whole entry
  always_ff @(posedge clk) begin
    if (start && !local_access) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_index_q <= pos_addr_q;
      if (reg_addr == ADDR_POS_HI)
        request_data_q <= {reg_wdata[6:0], pos_lo_q};
      else
        request_data_q <= {7'd0, reg_wdata};
    end
  end

  always_ff @(posedge clk) begin
    if (start && local_access)
      reg_rdata_q <= reg_write ? 32'd0 : local_value;
    else if (request_q && ack_sync && !quiet_q)
      reg_rdata_q <= read_data;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_data = request_data_q;
  assign request_index = request_index_q;

endmodule
