// Configuration registers, table accesses and read responses.
module sd_config #(
  parameter int K = 8
) (
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [63:0] beat_data,

  input  logic        window_close,
  input  logic        status_synchronized,
  input  logic        status_window_open,
  input  logic        cadence_error,
  input  logic        tlast_early_error,
  input  logic        tlast_missing_error,
  input  logic        vector_dropped_error,
  input  logic        factor_count_error,
  input  logic        queue_overflow,
  input  logic        access_dropped_error,

  output logic [15:0] pending_radius,
  output logic [11:0] pending_scale,

  output logic        table_req_valid,
  output logic        table_req_write,
  output logic [7:0]  table_req_index,
  output logic [47:0] table_req_wdata,
  input  logic        table_rsp_valid,
  input  logic [47:0] table_rsp_rdata,

  output logic        response_valid,
  output logic [63:0] response_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_RADIUS = 16'h0002;
  localparam logic [15:0] ADDRESS_SCALE = 16'h0003;
  localparam logic [7:0]  TABLE_PAGE = 8'h01;
  localparam logic [7:0]  MAP_REVISION = 8'h01;
  localparam logic [15:0] RADIUS_RESET = 16'hFFFF;
  localparam logic [11:0] SCALE_RESET = 12'h410;
  localparam int READ_STAGES = 4;       // table request to response selection

  logic        local_reset_n;

  logic [15:0] address;
  logic [47:0] write_value;
  logic        table_address;
  logic [15:0] register_value;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;

  logic [15:0] radius_shadow;
  logic [11:0] scale_shadow;
  logic [6:0]  status_flags;
  logic        pending_load;

  logic        access_pass;
  logic        access_clk;
  logic [1:0]  access_valid;
  logic [1:0]  access_write;
  logic [1:0]  access_table;
  logic [1:0][15:0] access_address;
  logic [1:0][47:0] access_data;

  logic        table_clk;

  logic [READ_STAGES-1:0]       read_valid;
  logic [READ_STAGES-1:0]       read_table;
  logic [READ_STAGES-1:0][15:0] read_address;
  logic [READ_STAGES-1:0][15:0] read_value;
  logic                         read_enter;
  logic                         read_clk;

  logic        hold_valid;
  logic [47:0] hold_data;
  logic        hold_clk;
  logic        table_taken;
  logic [47:0] table_data;
  logic        response_clk;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n_q;
  end

  // ACCESS DECODE
  assign address = beat_data[63:48];
  assign write_value = beat_data[47:0];
  assign table_address = address[15:8] == TABLE_PAGE;

  always_comb begin
    case (address)
      ADDRESS_ID:     register_value = {MAP_REVISION, 8'(K)};
      ADDRESS_STATUS: register_value = {6'd0, status_window_open, status_synchronized, 1'b0, status_flags};
      ADDRESS_RADIUS: register_value = radius_shadow;
      ADDRESS_SCALE:  register_value = {4'd0, scale_shadow};
      default:        register_value = 16'd0;
    endcase
  end

  // SHADOW AND PENDING SETTINGS
  // The pending copy is taken in window cycle 3075, one cycle after a write from the last spare slot reaches the shadow.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      radius_shadow <= RADIUS_RESET;
      scale_shadow <= SCALE_RESET;
      pending_radius <= RADIUS_RESET;
      pending_scale <= SCALE_RESET;
      pending_load <= 1'b0;
    end else begin
      if (config_valid & config_write & (address == ADDRESS_RADIUS)) begin
        radius_shadow <= write_value[15:0];
      end
      if (config_valid & config_write & (address == ADDRESS_SCALE)) begin
        scale_shadow <= write_value[11:0];
      end
      pending_load <= window_close;
      if (pending_load) begin
        pending_radius <= radius_shadow;
        pending_scale <= scale_shadow;
      end
    end
  end

  // STATUS
  assign status_set = {access_dropped_error, queue_overflow, factor_count_error, vector_dropped_error,
                       tlast_missing_error, tlast_early_error, cadence_error};
  assign status_clear = (config_valid & config_write & (address == ADDRESS_STATUS)) ? write_value[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
    end
  end

  // ACCESS PIPELINE
  // Register reads take their value here and travel with the table accesses, so every response keeps request order.
  assign access_pass = config_valid & (table_address | !config_write);

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_pass | access_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      access_valid <= '0;
    end else begin
      access_valid <= {access_valid[0], access_pass};
    end
  end

  always_ff @(posedge access_clk) begin
    access_write <= {access_write[0], config_write};
    access_table <= {access_table[0], table_address};
    access_address <= {access_address[0], address};
    access_data <= {access_data[0], config_write ? write_value : {32'd0, register_value}};
  end

  // TABLE REQUEST
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (access_valid[1] & access_table[1]),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      table_req_valid <= 1'b0;
    end else begin
      table_req_valid <= access_valid[1] & access_table[1];
    end
  end

  always_ff @(posedge table_clk) begin
    table_req_write <= access_write[1];
    table_req_index <= access_address[1][7:0];
    table_req_wdata <= access_data[1];
  end

  // READ PIPELINE
  assign read_enter = access_valid[1] & !access_write[1];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enter | (|read_valid)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], read_enter};
    end
  end

  always_ff @(posedge read_clk) begin
    read_table <= {read_table[READ_STAGES-2:0], access_table[1]};
    read_address <= {read_address[READ_STAGES-2:0], access_address[1]};
    read_value <= {read_value[READ_STAGES-2:0], access_data[1][15:0]};
  end

  // TABLE RESPONSE ALIGNMENT
  // A table response comes one or two cycles after its request leaves the hold register, so an early one waits here.
  assign table_taken = read_valid[READ_STAGES-1] & read_table[READ_STAGES-1];
  assign table_data = hold_valid ? hold_data : table_rsp_rdata;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (table_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= table_taken ? (hold_valid & table_rsp_valid) : (hold_valid | table_rsp_valid);
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= table_rsp_rdata;
  end

  // RESPONSE
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_valid[READ_STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= read_valid[READ_STAGES-1];
    end
  end

  always_ff @(posedge response_clk) begin
    response_data[63:48] <= read_address[READ_STAGES-1];
    response_data[47:0] <= table_taken ? table_data : {32'd0, read_value[READ_STAGES-1]};
  end

endmodule
