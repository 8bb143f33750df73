// Bank switching, the detection schedule and factor set fetches.
module sd_frame_control (
  input  logic       clk,
  input  logic       rst_n_q,
  input  logic       scan_en,

  input  logic       window_end,
  input  logic       window_close,
  input  logic       first_set_fetch,

  output logic       write_bank,

  output logic       read_valid,
  output logic       read_bank,
  output logic [9:0] read_position,

  output logic       set_advance,
  output logic       fetch_valid,
  output logic       fetch_bank,
  output logic [4:0] fetch_set,

  output logic       det_valid,
  output logic       det_first,
  output logic       det_last
);

  localparam int TAG_STAGES = 3;

  logic       local_reset_n;

  logic       detect_active;
  logic [1:0] detect_phase;
  logic [4:0] next_fetch_set;

  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_first;
  logic [TAG_STAGES-1:0] tag_last;
  logic [TAG_STAGES-1:0] tag_set_start;

  logic       set_fetch;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  // BANK SWITCHING
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      write_bank <= 1'b0;
    end else if (window_close) begin
      write_bank <= !write_bank;
    end
  end

  // DETECTION SCHEDULE
  // The read command of position i holds in window cycle 3072 + 3i, and the macros read it two cycles later.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      detect_active <= 1'b0;
      detect_phase <= '0;
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_position <= '0;
    end else if (window_end) begin
      detect_active <= 1'b1;
      detect_phase <= '0;
      read_valid <= 1'b1;
      read_bank <= write_bank;
      read_position <= '0;
    end else begin
      read_valid <= detect_active & (detect_phase == 2'd2);
      if (detect_active) begin
        if (detect_phase == 2'd2) begin
          detect_phase <= '0;
          read_position <= read_position + 10'd1;
          if (read_position == 10'd1022) begin
            detect_active <= 1'b0;
          end
        end else begin
          detect_phase <= detect_phase + 2'd1;
        end
      end
    end
  end

  // FRAME TAGS
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_set_start <= '0;
      det_valid <= 1'b0;
      det_first <= 1'b0;
      det_last <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], read_valid};
      tag_first <= {tag_first[TAG_STAGES-2:0], read_valid & (read_position == 10'd0)};
      tag_last <= {tag_last[TAG_STAGES-2:0], read_valid & (read_position == 10'd1023)};
      tag_set_start <= {tag_set_start[TAG_STAGES-2:0], read_valid & (read_position[4:0] == 5'd0)};
      det_valid <= tag_valid[TAG_STAGES-1];
      det_first <= tag_first[TAG_STAGES-1];
      det_last <= tag_last[TAG_STAGES-1];
    end
  end

  // SET FETCHES
  // Set j+1 is fetched as set j moves into the current set register. Set 0 of the open window is fetched near its end,
  // when the previous frame no longer needs the next set register.
  assign set_advance = tag_set_start[TAG_STAGES-1];
  assign set_fetch = set_advance & (next_fetch_set != 5'd0);

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      next_fetch_set <= '0;
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_set <= '0;
    end else begin
      fetch_valid <= set_fetch | first_set_fetch;
      if (window_end) begin
        next_fetch_set <= 5'd1;
      end else if (set_fetch) begin
        next_fetch_set <= next_fetch_set + 5'd1;
      end
      if (first_set_fetch) begin
        fetch_bank <= write_bank;
        fetch_set <= 5'd0;
      end else if (set_fetch) begin
        fetch_bank <= read_bank;
        fetch_set <= next_fetch_set;
      end
    end
  end

endmodule
