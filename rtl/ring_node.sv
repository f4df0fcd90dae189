// Register ring node

module ring_node (
  input  logic         ring_clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  // main domain reset state, asynchronous
  input  logic         main_early_reset,

  // ring port
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // held command, to the main domain
  output logic         command_toggle,
  output logic [2:0]   command_code,
  output logic [9:0]   command_address,
  output logic [127:0] command_data,

  // response, from the main domain
  input  logic         acknowledge_toggle,
  input  logic [127:0] response_data
);

  localparam logic [1:0] STATE_NONE    = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_DONE    = 2'd2;
  localparam logic [1:0] STATE_ABORTED = 2'd3;

  localparam logic [3:0] STATUS_ACCEPTED      = 4'd1;
  localparam logic [3:0] STATUS_REFUSED_BUSY  = 4'd2;
  localparam logic [3:0] STATUS_REFUSED_RESET = 4'd3;

  // Payload words of each command
  function automatic logic [2:0] payload_length(input logic [3:0] command);
    case (command)
      4'd1: return 3'd4;
      4'd3: return 3'd2;
      4'd6: return 3'd4;
      4'd7: return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  // synchronize the main reset state and the acknowledge
  logic main_reset_seen;
  logic acknowledge_sync;

  synchronizer #(
    .WIDTH (1)
  ) u_main_reset_sync (
    .clk      (ring_clk),
    .in_async (main_early_reset),
    .out_sync (main_reset_seen)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .in_async (acknowledge_toggle),
    .out_sync (acknowledge_sync)
  );

  // Word pipeline. Stage 1 is the port register and stage 5 feeds the output register, so that every
  // word leaves six cycles after it arrived.
  logic [5:1]       stage_valid;
  logic [5:1][31:0] stage_word;
  logic [5:2]       stage_header;
  logic [2:0]       payload_left;
  logic             stage1_header;

  always_ff @(posedge ring_clk) begin
    if (port_reset) begin
      stage_valid[1] <= 1'b0;
    end
    else begin
      stage_valid[1] <= ring_in_valid;
    end
    stage_word[1] <= ring_in_data;
  end

  // frame the words in stage 1
  assign stage1_header = stage_valid[1] & (payload_left == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      payload_left <= 3'd0;
    end
    else if (!stage_valid[1]) begin
      payload_left <= 3'd0;
    end
    else if (stage1_header) begin
      payload_left <= payload_length(stage_word[1][3:0]);
    end
    else begin
      payload_left <= payload_left - 3'd1;
    end
  end

  // shift
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      stage_valid[5:2] <= '0;
      stage_header <= '0;
    end
    else begin
      stage_valid[5:2] <= stage_valid[4:1];
      stage_header <= {stage_header[4:2], stage1_header};
    end
    stage_word[5:2] <= stage_word[4:1];
  end

  // Decide on the header in stage 5, where the longest payload has just reached stage 1.
  logic [3:0] header_command;
  logic [7:0] header_hops;
  logic [2:0] header_length;
  logic       frame_complete;
  logic       frame_counted;
  logic       execute;
  logic       table_command;
  logic       accept;
  logic       refuse_busy;
  logic       refuse_reset;
  logic       fetch;
  logic       ring_count;
  logic [1:0] state;

  assign header_command = stage_word[5][3:0];
  assign header_hops = stage_word[5][15:8];
  assign header_length = payload_length(header_command);

  assign frame_complete = (header_length < 3'd1 | stage_valid[4])
                        & (header_length < 3'd2 | stage_valid[3])
                        & (header_length < 3'd3 | stage_valid[2])
                        & (header_length < 3'd4 | stage_valid[1]);

  assign frame_counted = stage_valid[5] & stage_header[5] & frame_complete & (header_hops != 8'd0) & ~port_reset;
  assign execute = frame_counted & (header_hops == 8'd1);

  assign table_command = (header_command >= 4'd1) & (header_command <= 4'd5);
  assign refuse_reset = execute & table_command & main_reset_seen;
  assign refuse_busy = execute & table_command & ~main_reset_seen & (state == STATE_PENDING);
  assign accept = execute & table_command & ~main_reset_seen & (state != STATE_PENDING);
  assign fetch = execute & (header_command == 4'd6);
  assign ring_count = execute & (header_command == 4'd7);

  // last command state
  logic acknowledge_seen;
  logic acknowledge_edge;

  assign acknowledge_edge = acknowledge_sync != acknowledge_seen;

  // An acknowledge is followed without looking at it while the main domain is seen in reset, because
  // the main reset clears the acknowledge toggle.
  always_ff @(posedge ring_clk) begin
    acknowledge_seen <= acknowledge_sync;
    if (reset) begin
      state <= STATE_NONE;
    end
    else if (accept) begin
      state <= STATE_PENDING;
    end
    else if (main_reset_seen) begin
      if (state == STATE_PENDING) begin
        state <= STATE_ABORTED;
      end
    end
    else if (acknowledge_edge & (state == STATE_PENDING)) begin
      state <= STATE_DONE;
    end
  end

  // command toggle
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      command_toggle <= 1'b0;
    end
    else if (accept) begin
      command_toggle <= ~command_toggle;
    end
  end

  // held command
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      command_code <= '0;
      command_address <= '0;
      command_data <= '0;
    end
    else begin
      command_code <= header_command[2:0];
      command_address <= stage_word[5][25:16];
      command_data <= {stage_word[1], stage_word[2], stage_word[3], stage_word[4]};
    end
  end

  // refused commands
  logic [31:0] refused_count;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      refused_count <= '0;
    end
    else if (refuse_busy | refuse_reset) begin
      refused_count <= refused_count + 32'd1;
    end
  end

  // payload replacement for fetch and ring counter
  logic [2:0] replace_left;
  logic [1:0] replace_index;
  logic       replace_fetch;
  logic       replace_done;
  logic [31:0] replace_word;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      replace_left <= 3'd0;
      replace_index <= 2'd0;
      replace_fetch <= 1'b0;
      replace_done <= 1'b0;
    end
    else if (fetch | ring_count) begin
      replace_left <= header_length;
      replace_index <= 2'd0;
      replace_fetch <= fetch;
      replace_done <= state == STATE_DONE;
    end
    else if (replace_left != 3'd0) begin
      replace_left <= replace_left - 3'd1;
      replace_index <= replace_index + 2'd1;
    end
  end

  // The response is read across the crossing only while the state reads done, when it is stable.
  always_comb begin
    if (!replace_fetch) begin
      replace_word = refused_count;
    end
    else if (replace_done) begin
      replace_word = response_data[32*replace_index +: 32];
    end
    else begin
      replace_word = '0;
    end
  end

  // form the outgoing word
  logic [31:0] out_word;

  always_comb begin
    out_word = stage_word[5];
    if (replace_left != 3'd0) begin
      out_word = replace_word;
    end
    if (frame_counted) begin
      out_word[15:8] = header_hops - 8'd1;
    end
    if (accept | ring_count) begin
      out_word[7:4] = STATUS_ACCEPTED;
    end
    if (refuse_busy) begin
      out_word[7:4] = STATUS_REFUSED_BUSY;
    end
    if (refuse_reset) begin
      out_word[7:4] = STATUS_REFUSED_RESET;
    end
    if (fetch) begin
      out_word[7:4] = {2'b10, state};
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (port_reset) begin
      ring_out_valid <= 1'b0;
    end
    else begin
      ring_out_valid <= stage_valid[5];
    end
    if (stage_valid[5]) begin
      ring_out_data <= out_word;
    end
    else begin
      ring_out_data <= '0;
    end
  end

  // command stable while pending
  held_command : assert property (@(posedge ring_clk) disable iff (reset)
    (state == STATE_PENDING) |=> $stable({command_code, command_address, command_data}));

endmodule
