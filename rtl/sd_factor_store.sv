// Factor word memory and the two factor set registers.
module sd_factor_store
  import sd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  input  logic         factor_valid,
  input  logic [6:0]   factor_index,
  input  logic [63:0]  beat_data,
  input  logic         write_bank,

  input  logic         fetch_valid,
  input  logic         fetch_bank,
  input  logic [4:0]   fetch_set,
  input  logic         set_advance,

  output logic [SET_WIDTH-1:0] det_set
);

  logic         local_reset_n;

  logic         fetch_pending;
  logic [5:0]   fetch_base;
  logic [1:0]   fetch_word;
  logic         fetch_read;

  logic         command_enable;
  logic         command_write;
  logic [7:0]   command_address;
  logic [63:0]  command_data;
  logic         command_clk;
  logic         command_data_clk;
  logic         command_read;
  logic [1:0]   command_word;

  logic [63:0]  read_data;
  logic         read_valid;
  logic [1:0]   read_word;
  logic [63:0]  output_data;
  logic         output_clk;
  logic         output_valid;
  logic [1:0]   output_word;

  logic [SET_WIDTH-1:0] next_set;
  logic [3:0]   next_clk;
  logic         current_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  // FETCH SEQUENCE
  // Writes take the port first, so each read of a fetch waits for a cycle without a write.
  assign fetch_read = fetch_pending & !factor_valid;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      fetch_pending <= 1'b0;
      fetch_base <= '0;
      fetch_word <= '0;
    end else if (fetch_valid) begin
      fetch_pending <= 1'b1;
      fetch_base <= {fetch_bank, fetch_set};
      fetch_word <= '0;
    end else if (fetch_read) begin
      fetch_word <= fetch_word + 2'd1;
      if (fetch_word == 2'd3) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // MACRO COMMAND
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (factor_valid | fetch_read),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  clock_gate u_command_data_gate (
    .clk         (clk),
    .enable      (factor_valid),
    .test_enable (scan_en),
    .gated_clk   (command_data_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      command_enable <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_enable <= factor_valid | fetch_read;
      command_read <= fetch_read;
    end
  end

  always_ff @(posedge command_clk) begin
    command_write <= factor_valid;
    command_address <= factor_valid ? {write_bank, factor_index} : {fetch_base, fetch_word};
    command_word <= fetch_word;
  end

  always_ff @(posedge command_data_clk) begin
    command_data <= beat_data;
  end

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_256x32 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (command_enable),
      .write      (command_write),
      .address    (command_address),
      .write_data (command_data[32*half +: 32]),
      .read_data  (read_data[32*half +: 32])
    );
  end

  // OUTPUT REGISTER AT THE MACRO PINS
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      read_valid <= 1'b0;
      read_word <= '0;
      output_valid <= 1'b0;
      output_word <= '0;
    end else begin
      read_valid <= command_read;
      read_word <= command_word;
      output_valid <= read_valid;
      output_word <= read_word;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= read_data;
  end

  // NEXT SET REGISTER
  // Fields 14 and 15 of a set are spare, so word 3 keeps only its lower half.
  for (genvar word = 0; word < 4; word++) begin : g_word
    localparam int WIDTH = (word == 3) ? 32 : 64;

    logic [WIDTH-1:0] word_register;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (output_valid & (output_word == word)),
      .test_enable (scan_en),
      .gated_clk   (next_clk[word])
    );

    always_ff @(posedge next_clk[word]) begin
      word_register <= output_data[WIDTH-1:0];
    end

    assign next_set[64*word +: WIDTH] = word_register;
  end

  // CURRENT SET REGISTER
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (set_advance),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    det_set <= next_set;
  end

endmodule
