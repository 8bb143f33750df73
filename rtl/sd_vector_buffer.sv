// Two banks of vector memory, written from the west and read on the detection schedule.
module sd_vector_buffer (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        vector_valid,
  input  logic [9:0]  vector_position,
  input  logic [63:0] beat_data,
  input  logic        write_bank,

  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [9:0]  read_position,

  output logic [63:0] det_y
);

  localparam int BANKS = 2;
  localparam int PAIRS = 4;

  logic        local_reset_n;

  logic [63:0] write_data;
  logic        write_data_clk;

  logic [BANKS-1:0]            bank_writes;
  logic [BANKS-1:0]            bank_reads;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][PAIRS-1:0] pair_enable;
  logic [BANKS-1:0][PAIRS-1:0] pair_read;       // macro output holds a new read
  logic [BANKS-1:0][PAIRS-1:0] pair_select;     // output register holds the read
  logic [BANKS-1:0][PAIRS-1:0][63:0] output_data;

  logic [BANKS-1:0][63:0] bank_data;
  logic        det_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  // WRITE DATA
  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (vector_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= beat_data;
  end

  // MACRO COMMANDS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_writes[bank] = vector_valid & (write_bank == bank[0]);
      bank_reads[bank] = read_valid & (read_bank == bank[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      pair_enable <= '0;
      pair_read <= '0;
      pair_select <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (bank_writes[bank]) begin
            pair_enable[bank][pair] <= vector_position[9:8] == pair[1:0];
          end else begin
            pair_enable[bank][pair] <= bank_reads[bank] & (read_position[9:8] == pair[1:0]);
          end
        end
        pair_read[bank] <= pair_enable[bank] & {PAIRS{!bank_write[bank]}};
      end
      pair_select <= pair_read;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       command_clk;
    logic       write;
    logic [7:0] address;

    clock_gate u_command_gate (
      .clk         (clk),
      .enable      (bank_writes[bank] | bank_reads[bank]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      write <= bank_writes[bank];
      address <= bank_writes[bank] ? vector_position[7:0] : read_position[7:0];
    end

    assign bank_write[bank] = write;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic [63:0] read_data;
      logic [63:0] output_register;
      logic        output_clk;

      // MACRO PAIR
      for (genvar half = 0; half < 2; half++) begin : g_half
        sram_256x32 u_sram (
          .clk        (clk),
          .scan_en    (scan_en),
          .enable     (pair_enable[bank][pair]),
          .write      (write),
          .address    (address),
          .write_data (write_data[32*half +: 32]),
          .read_data  (read_data[32*half +: 32])
        );
      end

      // OUTPUT REGISTER AT THE MACRO PINS
      clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pair_read[bank][pair]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
      );

      always_ff @(posedge output_clk) begin
        output_register <= read_data;
      end

      assign output_data[bank][pair] = output_register;
    end
  end

  // PAIR MULTIPLEXERS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_data[bank] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        bank_data[bank] = bank_data[bank] | (output_data[bank][pair] & {64{pair_select[bank][pair]}});
      end
    end
  end

  // BANK MULTIPLEXER
  clock_gate u_det_gate (
    .clk         (clk),
    .enable      (|pair_select),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    det_y <= bank_data[0] | bank_data[1];
  end

endmodule
