// East port registers and the read response queue.
module sd_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_q,
  input  logic         scan_en,

  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [143:0] llr_data,

  input  logic         response_valid,
  input  logic [63:0]  response_data,
  output logic         queue_overflow,

  output logic         m_axis_tvalid,
  output logic [143:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast
);

  localparam int DEPTH = 4;

  logic        local_reset_n;
  logic        port_reset;

  logic [DEPTH-1:0][63:0] queue_data;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_empty;
  logic        push;
  logic        pop;

  logic        beat_valid;
  logic        port_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  // RESPONSE QUEUE
  assign queue_full = queue_count == 3'(DEPTH);
  assign queue_empty = queue_count == 3'd0;
  assign push = response_valid & !queue_full;
  assign pop = !llr_valid & !queue_empty;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_overflow <= 1'b0;
    end else begin
      queue_overflow <= response_valid & queue_full;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= response_data;
    end

    assign queue_data[entry] = entry_data;
  end

  // EAST PORT REGISTERS
  // The port registers clear at the edge where rst_n is first sampled low, so TVALID is low from the next edge on,
  // and stay clear until the local reset is released. The data register also clears on the cycle after a beat,
  // because TDATA must be 0 while TVALID is low.
  assign beat_valid = llr_valid | !queue_empty;
  assign port_reset = !rst_n | !local_reset_n;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (beat_valid | m_axis_tvalid | port_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= beat_valid;
      m_axis_tuser <= pop;
      m_axis_tlast <= llr_valid & llr_last;
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      m_axis_tdata <= '0;
    end else if (llr_valid) begin
      m_axis_tdata <= llr_data;
    end else if (pop) begin
      m_axis_tdata <= {80'd0, queue_data[read_pointer]};
    end else begin
      m_axis_tdata <= '0;
    end
  end

endmodule
