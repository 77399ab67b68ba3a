// LATE_COUNT copy into the core domain

module fhr_late_count_sync (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic [31:0] count,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        copy_rst_n,
  output logic [31:0] copy
);

  logic [31:0] hold;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;

  // port half

  fhr_sync_bit u_acknowledge_seen (
    .clk(port_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // offer a new sample once the last one is acknowledged
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else if (request == acknowledge_seen) begin
      request <= ~request;
    end
  end

  // The sample is not reset, so it stays stable while the core half may
  // still be taking it.
  always_ff @(posedge port_clk) begin
    if (port_rst_n && request == acknowledge_seen) begin
      hold <= count;
    end
  end

  // core half

  fhr_sync_bit u_request_seen (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // The copy is cleared by the port reset alone, so it survives a core reset.
  always_ff @(posedge core_clk) begin
    if (!copy_rst_n) begin
      copy <= '0;
    end else if (core_rst_n && request_seen != acknowledge) begin
      copy <= hold;
    end
  end

endmodule
