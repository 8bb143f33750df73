// LLR unit: max-log LLRs over the streamed points of the K engines.
module sd_llr
  import sd_pkg::*;
#(
  parameter int K = 8
) (
  input  logic            clk,
  input  logic            rst_n_q,
  input  logic            scan_en,
  input  logic            tag_valid,       // n+3093
  input  logic            tag_first,
  input  logic            tag_last,
  input  logic [12*K-1:0] tag_labels,      // layer-2 labels, n+3092 to n+3094
  input  logic [K-1:0]    point_valid,     // step s in n+3093+s
  input  logic [16*K-1:0] point_total,
  input  logic [12*K-1:0] point_label,
  input  logic [11:0]     pending_scale,
  output logic            llr_valid,       // n+3101
  output logic            llr_last,
  output logic [143:0]    llr_data
);

  // RESET AND STAGE VALIDS
  logic       local_reset_n;
  logic [7:0] stage_valid;   // bit i holds the vector in cycle n+3094+i
  logic [3:0] stage_first;
  logic [7:0] stage_last;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], tag_valid};
      stage_first <= {stage_first[2:0], tag_first};
      stage_last <= {stage_last[6:0], tag_last};
    end
  end

  assign llr_valid = stage_valid[7];
  assign llr_last = stage_last[7];

  // CLOCK GATES
  logic clock_labels;
  logic clock_transport;
  logic clock_minimum;
  logic clock_running;
  logic clock_head_group;
  logic clock_middle_group;
  logic clock_tail_group;
  logic clock_low_llrs;
  logic clock_middle_llrs;
  logic clock_high_llrs;

  clock_gate u_gate_labels (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_labels)
  );

  clock_gate u_gate_transport (
    .clk         (clk),
    .enable      (tag_valid | stage_valid[0] | stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_transport)
  );

  clock_gate u_gate_minimum (
    .clk         (clk),
    .enable      (|stage_valid[2:0]),
    .test_enable (scan_en),
    .gated_clk   (clock_minimum)
  );

  clock_gate u_gate_running (
    .clk         (clk),
    .enable      (|stage_valid[2:1]),
    .test_enable (scan_en),
    .gated_clk   (clock_running)
  );

  clock_gate u_gate_head_group (
    .clk         (clk),
    .enable      (|stage_valid[5:3]),
    .test_enable (scan_en),
    .gated_clk   (clock_head_group)
  );

  clock_gate u_gate_middle_group (
    .clk         (clk),
    .enable      (|stage_valid[4:3]),
    .test_enable (scan_en),
    .gated_clk   (clock_middle_group)
  );

  clock_gate u_gate_tail_group (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_tail_group)
  );

  clock_gate u_gate_low_llrs (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_low_llrs)
  );

  clock_gate u_gate_middle_llrs (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clock_middle_llrs)
  );

  clock_gate u_gate_high_llrs (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (clock_high_llrs)
  );

  // TRANSPORT
  logic [K-1:0]    transport_valid;
  logic [15:0]     transport_total [K];
  logic [11:0]     transport_label [K];
  logic [11:0]     layer2_label [K];

  always_ff @(posedge clock_transport) begin
    transport_valid <= point_valid;
    for (int k = 0; k < K; k++) begin
      transport_total[k] <= point_total[16*k +: 16];
      transport_label[k] <= point_label[12*k +: 12];
    end
  end

  always_ff @(posedge clock_labels) begin
    for (int k = 0; k < K; k++) begin
      layer2_label[k] <= tag_labels[12*k +: 12];
    end
  end

  // MINIMUM OVER THE ENGINES
  // One compare per pair of engines serves all 48 minima. The engine that
  // is no worse than every other member wins, ties going to the lower index.
  logic [K-1:0] no_worse [K];   // no_worse[i][j]: total i <= total j

  always_comb begin
    for (int i = 0; i < K; i++) begin
      no_worse[i][i] = 1'b1;
      for (int j = i + 1; j < K; j++) begin
        no_worse[i][j] = transport_total[i] <= transport_total[j];
        no_worse[j][i] = ~no_worse[i][j];
      end
    end
  end

  logic [16:0] step_minimum [LABEL_BITS][2];   // bit 16 set when no point has the value

  always_comb begin
    for (int b = 0; b < LABEL_BITS; b++) begin
      for (int v = 0; v < 2; v++) begin
        logic [K-1:0] member;
        logic [K-1:0] winner;
        logic [15:0]  value;
        for (int k = 0; k < K; k++) begin
          logic [23:0] label;
          label = {transport_label[k], layer2_label[k]};
          member[k] = transport_valid[k] & (label[b] == v[0]);
        end
        for (int k = 0; k < K; k++) begin
          winner[k] = member[k];
          for (int j = 0; j < K; j++) begin
            if (j != k) begin
              winner[k] = winner[k] & (~member[j] | no_worse[k][j]);
            end
          end
        end
        value = '0;
        for (int k = 0; k < K; k++) begin
          value = value | ({16{winner[k]}} & transport_total[k]);
        end
        step_minimum[b][v] = {~|member, value};
      end
    end
  end

  logic [16:0] minimum [LABEL_BITS][2];

  always_ff @(posedge clock_minimum) begin
    minimum <= step_minimum;
  end

  // RUNNING MINIMUM OVER THE FIRST TWO STEPS
  logic [16:0] running [LABEL_BITS][2];

  always_ff @(posedge clock_running) begin
    for (int b = 0; b < LABEL_BITS; b++) begin
      for (int v = 0; v < 2; v++) begin
        if (stage_valid[1] || minimum[b][v] < running[b][v]) begin
          running[b][v] <= minimum[b][v];
        end
      end
    end
  end

  // LAST STEP AND DIFFERENCE
  // The differences wait in three groups of eight bits that move up one
  // place a cycle, so the scaling always reads the head group.
  localparam int GROUP_BITS = LABEL_BITS / 3;
  localparam int ENTRY_WIDTH = 19;   // no one, no zero, difference
  localparam int GROUP_WIDTH = GROUP_BITS * ENTRY_WIDTH;

  logic [3*GROUP_WIDTH-1:0] step_entries;

  always_comb begin
    for (int b = 0; b < LABEL_BITS; b++) begin
      logic [16:0] final_zero;
      logic [16:0] final_one;
      logic [16:0] difference;
      final_zero = (minimum[b][0] < running[b][0]) ? minimum[b][0] : running[b][0];
      final_one = (minimum[b][1] < running[b][1]) ? minimum[b][1] : running[b][1];
      difference = {1'b0, final_one[15:0]} - {1'b0, final_zero[15:0]};
      step_entries[ENTRY_WIDTH*b +: ENTRY_WIDTH] = {final_one[16], final_zero[16], difference};
    end
  end

  logic [GROUP_WIDTH-1:0] head_group;
  logic [GROUP_WIDTH-1:0] middle_group;
  logic [GROUP_WIDTH-1:0] tail_group;

  always_ff @(posedge clock_head_group) begin
    head_group <= stage_valid[3] ? step_entries[0 +: GROUP_WIDTH] : middle_group;
  end

  always_ff @(posedge clock_middle_group) begin
    middle_group <= stage_valid[3] ? step_entries[GROUP_WIDTH +: GROUP_WIDTH] : tail_group;
  end

  always_ff @(posedge clock_tail_group) begin
    tail_group <= step_entries[2*GROUP_WIDTH +: GROUP_WIDTH];
  end

  // WORKING SCALE
  logic [11:0] scale;   // SH in 11:8, MUL in 7:0

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      scale <= 12'h410;
    end else if (stage_valid[3] & stage_first[3]) begin
      scale <= pending_scale;
    end
  end

  // SCALE AND SATURATE
  logic [GROUP_BITS*LLR_WIDTH-1:0] group_llrs;
  logic [GROUP_BITS*LLR_WIDTH-1:0] low_llrs;
  logic [GROUP_BITS*LLR_WIDTH-1:0] middle_llrs;
  logic [GROUP_BITS*LLR_WIDTH-1:0] high_llrs;

  always_comb begin
    for (int j = 0; j < GROUP_BITS; j++) begin
      logic [ENTRY_WIDTH-1:0] entry;
      entry = head_group[ENTRY_WIDTH*j +: ENTRY_WIDTH];
      if (entry[18]) begin
        group_llrs[LLR_WIDTH*j +: LLR_WIDTH] = 6'(LLR_LIMIT);
      end else if (entry[17]) begin
        group_llrs[LLR_WIDTH*j +: LLR_WIDTH] = 6'(-LLR_LIMIT);
      end else begin
        group_llrs[LLR_WIDTH*j +: LLR_WIDTH] = scale_llr(entry[16:0], scale[7:0], scale[11:8]);
      end
    end
  end

  always_ff @(posedge clock_low_llrs) begin
    low_llrs <= group_llrs;
  end

  always_ff @(posedge clock_middle_llrs) begin
    middle_llrs <= group_llrs;
  end

  always_ff @(posedge clock_high_llrs) begin
    high_llrs <= group_llrs;
  end

  assign llr_data = {high_llrs, middle_llrs, low_llrs};

  function automatic logic [5:0] scale_llr(input logic signed [16:0] difference_value,
                                           input logic [7:0] multiplier,
                                           input logic [3:0] shift);
    logic signed [25:0] product;
    logic signed [25:0] shifted;
    product = difference_value * $signed({1'b0, multiplier});
    shifted = product >>> shift;
    if (shifted > 26'sd31) begin
      return 6'(LLR_LIMIT);
    end
    if (shifted < -26'sd31) begin
      return 6'(-LLR_LIMIT);
    end
    return shifted[5:0];
  endfunction

endmodule
