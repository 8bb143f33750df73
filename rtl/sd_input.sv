// West port registers, frame window and beat decode.
module sd_input (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [63:0] beat_data,
  output logic        vector_valid,
  output logic [9:0]  vector_position,
  output logic        factor_valid,
  output logic [6:0]  factor_index,
  output logic        config_valid,
  output logic        config_write,

  output logic        window_end,         // window cycle 3071
  output logic        first_set_fetch,    // window cycle 3050
  output logic        window_close,       // with the decoded beat of window cycle 3071
  output logic        status_synchronized,
  output logic        status_window_open,

  output logic        cadence_error,
  output logic        tlast_early_error,
  output logic        tlast_missing_error,
  output logic        vector_dropped_error,
  output logic        factor_count_error,
  output logic        access_dropped_error
);

  localparam logic [1:0] BEAT_VECTOR = 2'd0;
  localparam logic [1:0] BEAT_FACTOR = 2'd1;
  localparam logic [9:0] LAST_SLOT = 10'd1023;
  localparam logic [9:0] FETCH_SLOT = 10'd1016;      // set 0 fetch, after the next set register frees at about cycle 2980

  logic        local_reset_n;

  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  port_type;
  logic        port_last;
  logic        port_clk;

  logic        window_active;
  logic [9:0]  slot;
  logic [1:0]  phase;
  logic [7:0]  factor_count;
  logic        synced;
  logic        waiting_after_reset;
  logic        sync_lost;
  logic [1:0]  config_history;    // accepted configuration beats one and two cycles ago

  logic        is_vector;
  logic        is_factor;
  logic        is_config;
  logic        opens;
  logic        in_window;
  logic        vector_slot;
  logic        last_slot;
  logic        window_last_cycle;
  logic        vector_taken;
  logic        factor_taken;
  logic        config_taken;
  logic [7:0]  factor_count_next;
  logic        beat_taken;
  logic        decode_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  // PORT REGISTERS
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= s_axis_tdata;
    port_type <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  // BEAT DECODE
  assign is_vector = port_valid & (port_type == BEAT_VECTOR);
  assign is_factor = port_valid & (port_type == BEAT_FACTOR);
  assign is_config = port_valid & port_type[1];

  assign opens = is_vector & synced & !window_active;
  assign in_window = window_active | opens;
  assign vector_slot = in_window & (phase == 2'd0);
  assign last_slot = slot == LAST_SLOT;
  assign window_last_cycle = window_active & last_slot & (phase == 2'd2);

  assign vector_taken = is_vector & vector_slot;
  assign factor_taken = is_factor & in_window & !vector_slot & !factor_count[7];
  assign config_taken = is_config & !vector_slot & (config_history != 2'b11);
  assign factor_count_next = factor_count + {7'd0, factor_taken};
  assign beat_taken = vector_taken | factor_taken | config_taken;

  // WINDOW AND SYNCHRONIZATION
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      window_active <= 1'b0;
      slot <= '0;
      phase <= '0;
      factor_count <= '0;
      synced <= 1'b0;
      waiting_after_reset <= 1'b1;
      sync_lost <= 1'b0;
      config_history <= '0;
    end else begin
      config_history <= {config_history[0], config_taken};

      if (window_last_cycle) begin
        window_active <= 1'b0;
        slot <= '0;
        phase <= '0;
        factor_count <= '0;
        sync_lost <= 1'b0;
        if (sync_lost) begin
          synced <= 1'b0;
        end
      end else if (in_window) begin
        window_active <= 1'b1;
        factor_count <= factor_count_next;
        if (phase == 2'd2) begin
          phase <= '0;
          slot <= slot + 10'd1;
        end else begin
          phase <= phase + 2'd1;
        end
        if (vector_slot & last_slot & !(vector_taken & port_last)) begin
          sync_lost <= 1'b1;
        end
      end else if (is_vector & !synced & port_last) begin
        synced <= 1'b1;
        waiting_after_reset <= 1'b0;
      end
    end
  end

  // DECODED BEATS
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    beat_data <= port_data;
    vector_position <= slot;
    factor_index <= factor_count[6:0];
    config_write <= !port_type[0];
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      vector_valid <= 1'b0;
      factor_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      vector_valid <= vector_taken;
      factor_valid <= factor_taken;
      config_valid <= config_taken;
    end
  end

  // SCHEDULE MARKS AND LIVE STATE
  // Each mark holds two cycles after the window cycle that it decodes, so window_end decodes cycle 3069 to hold in
  // cycle 3071, and window_close lines up with the decoded beat of cycle 3071.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      window_end <= 1'b0;
      first_set_fetch <= 1'b0;
      window_close <= 1'b0;
      status_synchronized <= 1'b0;
      status_window_open <= 1'b0;
    end else begin
      window_end <= window_active & last_slot & (phase == 2'd0);
      first_set_fetch <= window_active & (slot == FETCH_SLOT) & (phase == 2'd0);
      window_close <= window_last_cycle;
      status_synchronized <= synced;
      status_window_open <= in_window;
    end
  end

  // ERROR FLAGS
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      cadence_error <= 1'b0;
      tlast_early_error <= 1'b0;
      tlast_missing_error <= 1'b0;
      vector_dropped_error <= 1'b0;
      factor_count_error <= 1'b0;
      access_dropped_error <= 1'b0;
    end else begin
      cadence_error <= vector_slot ? (port_valid & !is_vector) : (is_vector & in_window);
      tlast_early_error <= vector_taken & port_last & !last_slot;
      tlast_missing_error <= vector_slot & last_slot & !(vector_taken & port_last);
      vector_dropped_error <= is_vector & !synced & !waiting_after_reset;
      factor_count_error <= (is_factor & !in_window)
                          | (is_factor & !vector_slot & factor_count[7])
                          | (window_last_cycle & !factor_count_next[7]);
      access_dropped_error <= is_config & !vector_slot & (config_history == 2'b11);
    end
  end

endmodule
