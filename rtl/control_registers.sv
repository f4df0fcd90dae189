// Control registers

module control_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ring domain, held while the toggles are pending
  input  logic         ring_early_reset,
  input  logic         command_toggle,
  input  logic [2:0]   command_code,
  input  logic [9:0]   command_address,
  input  logic [127:0] command_data,
  output logic         acknowledge_toggle,
  output logic [127:0] response_data,

  // terms table
  output logic         terms_request,
  output logic         terms_write,
  output logic [9:0]   terms_address,
  output logic [127:0] terms_wdata,
  input  logic         terms_grant,
  input  logic         terms_rvalid,
  input  logic [127:0] terms_rdata,

  // benchmark table
  output logic         bench_request,
  output logic         bench_write,
  output logic [6:0]   bench_address,
  output logic [63:0]  bench_wdata,
  input  logic         bench_grant,
  input  logic         bench_rvalid,
  input  logic [63:0]  bench_rdata,

  // counter events
  input  logic         count_request,
  input  logic         count_quote,
  input  logic         count_quote_error,
  input  logic         count_tick_received,
  input  logic         count_tick_solved,
  input  logic         count_tick_dropped,
  input  logic         count_tick_cancelled,
  input  logic         count_tick_failed,

  // ring writes to the benchmark table, to the solver
  output logic         bench_write_event,
  output logic [6:0]   bench_write_index
);

  localparam int COUNTERS = 9;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_ACCESS  = 2'd1;
  localparam logic [1:0] STATE_READ    = 2'd2;
  localparam logic [1:0] STATE_COUNTER = 2'd3;

  // synchronize the command toggle and the ring reset state
  logic command_sync;
  logic ring_reset_seen;

  synchronizer #(
    .WIDTH (1)
  ) u_command_sync (
    .clk      (clk),
    .in_async (command_toggle),
    .out_sync (command_sync)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (clk),
    .in_async (ring_early_reset),
    .out_sync (ring_reset_seen)
  );

  // The held command words drive the tables directly, because the ring node keeps them stable until
  // the acknowledge has come back.
  assign terms_address = command_address;
  assign terms_wdata = command_data;
  assign bench_address = command_address[6:0];
  assign bench_wdata = command_data[63:0];

  // command sequence
  logic [1:0] state;
  logic       command_seen;
  logic       table_write;
  logic       start;
  logic       granted;
  logic       read_back;
  logic       finish;

  assign start = (command_sync != command_seen) & ~ring_reset_seen & (state == STATE_IDLE);
  assign granted = (terms_request & terms_grant) | (bench_request & bench_grant);
  assign read_back = (state == STATE_READ) & (terms_rvalid | bench_rvalid);
  assign finish = ((state == STATE_ACCESS) & granted & table_write) | read_back | (state == STATE_COUNTER);

  assign terms_write = table_write;
  assign bench_write = table_write;

  // In reset, and while the ring reset is seen, the seen copy follows the toggle, so that a toggle
  // that a ring reset clears is never taken for a command.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      command_seen <= command_sync;
      table_write <= 1'b0;
      terms_request <= 1'b0;
      bench_request <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end
    else begin
      if (ring_reset_seen | start) begin
        command_seen <= command_sync;
      end

      if (start) begin
        case (command_code)
          3'd1: begin
            terms_request <= 1'b1;
            table_write <= 1'b1;
            state <= STATE_ACCESS;
          end
          3'd2: begin
            terms_request <= 1'b1;
            table_write <= 1'b0;
            state <= STATE_ACCESS;
          end
          3'd3: begin
            bench_request <= 1'b1;
            table_write <= 1'b1;
            state <= STATE_ACCESS;
          end
          3'd4: begin
            bench_request <= 1'b1;
            table_write <= 1'b0;
            state <= STATE_ACCESS;
          end
          default: begin
            state <= STATE_COUNTER;
          end
        endcase
      end

      if ((state == STATE_ACCESS) & granted) begin
        terms_request <= 1'b0;
        bench_request <= 1'b0;
        if (!table_write) begin
          state <= STATE_READ;
        end
      end

      if (finish) begin
        state <= STATE_IDLE;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // ring writes to the benchmark table
  assign bench_write_event = bench_request & table_write & bench_grant;
  assign bench_write_index = command_address[6:0];

  // status counters
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_event = {bench_write_event, count_tick_failed, count_tick_cancelled, count_tick_dropped,
                        count_tick_solved, count_tick_received, count_quote_error, count_quote, count_request};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        counter[index] <= '0;
      end
      else if (count_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // select a counter
  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (command_address == 10'(index)) begin
        counter_value = counter[index];
      end
    end
  end

  // Capture the response. It has no reset, so that a fetch after a main reset still returns the
  // response of a command that completed before it.
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish & ~reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_back & terms_rvalid) begin
      response_data <= terms_rdata;
    end
    else if (read_back) begin
      response_data <= {64'd0, bench_rdata};
    end
    else if (state == STATE_COUNTER) begin
      response_data <= {96'd0, counter_value};
    end
    else begin
      response_data <= '0;
    end
  end

  // command held during an access, response held until the next command
  held_command : assert property (@(posedge clk) disable iff (reset)
    (state != STATE_IDLE) |=> $stable({command_code, command_address, command_data}));

  // The response has no reset, so the check starts once it holds a value.
  held_response : assert property (@(posedge clk) disable iff (reset)
    !$isunknown($past(response_data)) && !$stable(response_data) |-> !$stable(acknowledge_toggle));

endmodule
