// Ring node and control registers unit testbench

`timescale 1ps/1ps

module ring_tb;

  localparam int CLK_HALF = 485;
  localparam int RING_HALF = 5000;
  localparam int LATENCY = 6;

  localparam logic [1:0] NODE_NONE = 2'd0;
  localparam logic [1:0] NODE_PENDING = 2'd1;
  localparam logic [1:0] NODE_DONE = 2'd2;
  localparam logic [1:0] NODE_ABORTED = 2'd3;

  // clocks with a random phase between them
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int unsigned ring_phase;

  initial begin
    if (!$value$plusargs("phase=%d", ring_phase)) begin
      ring_phase = 3217;
    end
    ring_phase = ring_phase % 10000;
    #(ring_phase);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  always #(CLK_HALF) clk = ~clk;

  // raw resets and their synchronizers
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic main_reset;
  logic main_port_reset;
  logic main_early_reset;
  logic ring_reset;
  logic ring_port_reset;
  logic ring_early_reset;

  reset_synchronizer u_reset_main (
    .clk           (clk),
    .reset_n_async (rst_n),
    .logic_reset   (main_reset),
    .port_reset    (main_port_reset),
    .early_reset   (main_early_reset)
  );

  reset_synchronizer u_reset_ring (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .logic_reset   (ring_reset),
    .port_reset    (ring_port_reset),
    .early_reset   (ring_early_reset)
  );

  // devices
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         command_toggle;
  logic [2:0]   command_code;
  logic [9:0]   command_address;
  logic [127:0] command_data;
  logic         acknowledge_toggle;
  logic [127:0] response_data;
  logic         terms_request;
  logic         terms_write;
  logic [9:0]   terms_address;
  logic [127:0] terms_wdata;
  logic         terms_grant;
  logic         terms_rvalid;
  logic [127:0] terms_rdata;
  logic         bench_request;
  logic         bench_write;
  logic [6:0]   bench_address;
  logic [63:0]  bench_wdata;
  logic         bench_grant;
  logic         bench_rvalid;
  logic [63:0]  bench_rdata;
  logic [7:0]   count_pulse = '0;
  logic         bench_write_event;
  logic [6:0]   bench_write_index;

  ring_node u_ring (
    .ring_clk           (ring_clk),
    .reset              (ring_reset),
    .port_reset         (ring_port_reset),
    .scan_en            (1'b0),
    .main_early_reset   (main_early_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .command_toggle     (command_toggle),
    .command_code       (command_code),
    .command_address    (command_address),
    .command_data       (command_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data)
  );

  control_registers u_control (
    .clk                  (clk),
    .reset                (main_reset),
    .scan_en              (1'b0),
    .ring_early_reset     (ring_early_reset),
    .command_toggle       (command_toggle),
    .command_code         (command_code),
    .command_address      (command_address),
    .command_data         (command_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .terms_request        (terms_request),
    .terms_write          (terms_write),
    .terms_address        (terms_address),
    .terms_wdata          (terms_wdata),
    .terms_grant          (terms_grant),
    .terms_rvalid         (terms_rvalid),
    .terms_rdata          (terms_rdata),
    .bench_request        (bench_request),
    .bench_write          (bench_write),
    .bench_address        (bench_address),
    .bench_wdata          (bench_wdata),
    .bench_grant          (bench_grant),
    .bench_rvalid         (bench_rvalid),
    .bench_rdata          (bench_rdata),
    .count_request        (count_pulse[0]),
    .count_quote          (count_pulse[1]),
    .count_quote_error    (count_pulse[2]),
    .count_tick_received  (count_pulse[3]),
    .count_tick_solved    (count_pulse[4]),
    .count_tick_dropped   (count_pulse[5]),
    .count_tick_cancelled (count_pulse[6]),
    .count_tick_failed    (count_pulse[7]),
    .bench_write_event    (bench_write_event),
    .bench_write_index    (bench_write_index)
  );

  int errors = 0;
  int unsigned ring_cycle = 0;
  int unsigned main_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at ring cycle %0d: %s", ring_cycle, message);
  endtask

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
  always @(posedge clk) main_cycle <= main_cycle + 1;

  // Tables with the control priority: grant at once, read data two cycles after the grant
  logic [127:0] terms_table [1024];
  logic [63:0]  bench_table [128];
  logic [1:0]   terms_stage;
  logic [1:0]   bench_stage;
  logic [127:0] terms_word [2];
  logic [63:0]  bench_word [2];

  assign terms_grant = terms_request;
  assign bench_grant = bench_request;
  assign terms_rvalid = terms_stage[1];
  assign bench_rvalid = bench_stage[1];
  assign terms_rdata = terms_word[1];
  assign bench_rdata = bench_word[1];

  always @(posedge clk) begin
    terms_stage <= {terms_stage[0], terms_grant & ~terms_write};
    bench_stage <= {bench_stage[0], bench_grant & ~bench_write};
    terms_word[1] <= terms_word[0];
    bench_word[1] <= bench_word[0];
    if (terms_grant) begin
      if (terms_write) terms_table[terms_address] <= terms_wdata;
      else terms_word[0] <= terms_table[terms_address];
    end
    if (bench_grant) begin
      if (bench_write) bench_table[bench_address] <= bench_wdata;
      else bench_word[0] <= bench_table[bench_address];
    end
    if (bench_write_event !== (bench_grant & bench_write) || (bench_write_event && bench_write_index != bench_address)) begin
      fail("benchmark write event does not match the write");
    end
  end

  // status counters as the engine should keep them
  logic [31:0] counter_model [9];
  logic        count_enable = 1'b0;

  always @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      if (main_reset) begin
        counter_model[index] <= '0;
      end
      else if (index < 8 ? count_pulse[index] : bench_write_event) begin
        counter_model[index] <= counter_model[index] + 32'd1;
      end
    end
  end

  always @(negedge clk) begin
    count_pulse <= count_enable ? 8'($urandom) : 8'd0;
  end

  // Commands accepted at the node, as the node saw them, and commands executed in the main domain
  typedef struct {
    logic [2:0]   code;
    logic [9:0]   address;
    logic [127:0] data;
    logic         disturbed;
    logic         executed;
    logic [127:0] response;
  } command_t;

  command_t    accepted [$];
  command_t    last_accepted;
  logic        any_accepted = 1'b0;
  logic        main_reset_since_accept = 1'b0;
  int          accepted_count = 0;
  int          executed_count = 0;
  command_t    running;
  logic        running_valid = 1'b0;

  // a reset of either domain may lose the commands accepted refused_before it
  always @(posedge clk) begin
    if (main_reset) begin
      main_reset_since_accept = 1'b1;
    end
    if (main_reset || ring_reset) begin
      for (int entry = 0; entry < accepted.size(); entry++) begin
        accepted[entry].disturbed = 1'b1;
      end
      running_valid = 1'b0;
    end
  end

  // Every command that the main domain starts must be the next one accepted, and one that it skips
  // must have met a reset.
  always @(posedge clk) begin
    if (!main_reset && u_control.start) begin
      command_t entry;
      entry.code = command_code;
      entry.address = command_address;
      entry.data = command_data;
      while (accepted.size() != 0 && (accepted[0].code != entry.code || accepted[0].address != entry.address
                                      || (entry.code == 3'd1 && accepted[0].data != entry.data)
                                      || (entry.code == 3'd3 && accepted[0].data[63:0] != entry.data[63:0]))) begin
        if (!accepted[0].disturbed) begin
          fail("an accepted command was skipped without a reset");
        end
        void'(accepted.pop_front());
      end
      if (accepted.size() == 0) begin
        fail($sformatf("main domain executed command %0d to %0d that the ring did not accept", entry.code, entry.address));
      end
      else begin
        running = accepted.pop_front();
        running_valid = 1'b1;
        executed_count++;
      end
    end
  end

  // responses as the tables give them
  always @(posedge clk) begin
    if (running_valid && !main_reset && u_control.finish) begin
      case (running.code)
        3'd2: running.response = terms_rdata;
        3'd4: running.response = {64'd0, bench_rdata};
        3'd5: running.response = {96'd0, running.address <= 10'd8 ? counter_model[running.address] : 32'd0};
        default: running.response = '0;
      endcase
      running.executed = 1'b1;
      if (last_accepted.code == running.code && last_accepted.address == running.address) begin
        last_accepted = running;
      end
      running_valid = 1'b0;
    end
  end

  // Command registers stable while the node holds a command, response stable while it reads done
  logic [127:0] done_response;
  logic [1:0]   previous_node_state = NODE_NONE;

  always @(posedge ring_clk) begin
    if (!ring_reset) begin
      if (u_ring.state == NODE_DONE && previous_node_state != NODE_DONE) begin
        done_response = response_data;
      end
      if (u_ring.state == NODE_DONE && previous_node_state == NODE_DONE && response_data != done_response) begin
        fail("response changed while the node reads done");
      end
    end
    previous_node_state = u_ring.state;
  end

  logic [140:0] held_command;

  always @(posedge clk) begin
    if (!main_reset && u_control.state != 2'd0 && {command_code, command_address, command_data} != held_command) begin
      fail("command changed while the main domain executes it");
    end
    held_command <= {command_code, command_address, command_data};
  end

  // ring port history
  logic         in_valid_history [int];
  logic [31:0]  in_word_history [int];
  logic         out_valid_history [int];
  logic [31:0]  out_word_history [int];
  logic         disturbed_history [int];
  logic         seen_reset_history [int];
  logic [1:0]   state_history [int];
  int           refused_seen = 0;
  int unsigned  refusal_decides [$];

  // Refusals decided after the last ring reset and refused_before a cycle
  function automatic int refusals_since_reset(input int unsigned decide);
    int unsigned last_reset;
    int          count;
    last_reset = 0;
    for (int unsigned cycle = 0; cycle < decide; cycle++) begin
      if (ring_reset_history.exists(cycle) && ring_reset_history[cycle]) begin
        last_reset = cycle;
      end
    end
    count = 0;
    foreach (refusal_decides[entry]) begin
      if (refusal_decides[entry] > last_reset && refusal_decides[entry] < decide) begin
        count++;
      end
    end
    return count;
  endfunction

  command_t     accepted_snapshot [int];
  logic         any_snapshot [int];
  logic         abort_snapshot [int];
  logic         ring_reset_history [int];

  // Record the port and the node as they are in the cycle that ends at this edge, then log an accept.
  always @(posedge ring_clk) begin
    in_valid_history[ring_cycle] = ring_in_valid;
    in_word_history[ring_cycle] = ring_in_data;
    out_valid_history[ring_cycle] = ring_out_valid;
    out_word_history[ring_cycle] = ring_out_data;
    disturbed_history[ring_cycle] = ring_port_reset | ring_reset;
    ring_reset_history[ring_cycle] = ring_reset;
    seen_reset_history[ring_cycle] = u_ring.main_reset_seen;
    state_history[ring_cycle] = u_ring.state;
    accepted_snapshot[ring_cycle] = last_accepted;
    any_snapshot[ring_cycle] = any_accepted;
    abort_snapshot[ring_cycle] = main_reset_since_accept;
    if (ring_reset && ring_out_valid) begin
      fail("word forwarded in the ring reset");
    end
    // refusals, also of words that a reset left misframed
    if (u_ring.refuse_busy || u_ring.refuse_reset) begin
      refusal_decides.push_back(ring_cycle);
    end
    if (u_ring.accept) begin
      command_t entry;
      entry.code = u_ring.header_command[2:0];
      entry.address = u_ring.stage_word[5][25:16];
      entry.data = {u_ring.stage_word[1], u_ring.stage_word[2], u_ring.stage_word[3], u_ring.stage_word[4]};
      entry.disturbed = 1'b0;
      entry.executed = 1'b0;
      entry.response = '0;
      accepted.push_back(entry);
      last_accepted = entry;
      any_accepted = 1'b1;
      main_reset_since_accept = 1'b0;
      accepted_count++;
    end
    if (ring_reset) begin
      any_accepted = 1'b0;
    end
  end

  // Frames sent by the host, judged when their header leaves
  typedef struct {
    int unsigned  start;
    int           sent;
    logic [31:0]  words [5];
    int           done_count;
    int           aborted_count;
    int           refused_count;
    int           lost_before;
  } frame_t;

  frame_t frames [$];

  function automatic int payload_words(input logic [3:0] command);
    case (command)
      4'd1: return 4;
      4'd3: return 2;
      4'd6: return 4;
      4'd7: return 1;
      default: return 0;
    endcase
  endfunction

  // Check every word six cycles after it came in, one edge behind so that the history is complete.
  always @(posedge ring_clk) begin
    int unsigned out_cycle;
    int unsigned entry_cycle;
    logic        disturbed;
    if (ring_cycle >= LATENCY + 2) begin
      out_cycle = ring_cycle - 1;
      entry_cycle = out_cycle - LATENCY;
      disturbed = 1'b0;
      for (int back = 0; back <= LATENCY + 1; back++) begin
        if (disturbed_history.exists(out_cycle - back) && disturbed_history[out_cycle - back]) begin
          disturbed = 1'b1;
        end
      end
      if (!disturbed && in_valid_history.exists(entry_cycle)) begin
        if (out_valid_history[out_cycle] != in_valid_history[entry_cycle]) begin
          fail($sformatf("word valid not forwarded six cycles later (in %0d out %0d)", in_valid_history[entry_cycle],
                         out_valid_history[out_cycle]));
        end
      end
    end
    while (frames.size() != 0 && frames[0].start + LATENCY + 6 <= ring_cycle) begin
      judge_frame(frames.pop_front());
    end
  end

  // results of the latest judged frames
  logic [3:0]   fetch_status;
  logic [127:0] fetch_payload;
  logic [31:0]  ring_count_value;
  logic [3:0]   command_status;

  typedef struct {
    int unsigned decide;
    logic        seen;
    logic [3:0]  status;
  } judged_t;

  judged_t judged [$];

  task automatic judge_frame(input frame_t frame);
    logic [31:0] header_in;
    logic [31:0] header_out;
    int          needed;
    logic        complete;
    logic        disturbed;
    int unsigned decide;
    header_in = frame.words[0];
    needed = payload_words(header_in[3:0]);
    complete = frame.sent >= needed + 1;
    disturbed = 1'b0;
    for (int back = 0; back <= LATENCY + needed + 1; back++) begin
      if (disturbed_history[frame.start + LATENCY + needed - back + 1]) begin
        disturbed = 1'b1;
      end
    end
    // Words that a reset cut off are framed anew from the next idle cycle, so a frame is judged only
    // when an idle cycle lies between it and the last reset.
    for (int cycle = int'(frame.start) - 1; cycle >= int'(frame.start) - 40 && cycle >= 0; cycle--) begin
      if (!in_valid_history[cycle]) begin
        break;
      end
      if (disturbed_history[cycle]) begin
        disturbed = 1'b1;
      end
    end
    if (disturbed) begin
      return;
    end
    header_out = out_word_history[frame.start + LATENCY];
    decide = frame.start + LATENCY - 1;

    // fields that never change
    if (header_out[31:16] != header_in[31:16] || header_out[3:0] != header_in[3:0]) begin
      fail("header command, address or reserved bits changed");
    end
    if (!complete || header_in[15:8] == 8'd0) begin
      if (header_out != header_in) begin
        fail("header of a short frame or of hop count 0 changed");
      end
      for (int word = 1; word < frame.sent; word++) begin
        if (out_word_history[frame.start + LATENCY + word] != frame.words[word]) begin
          fail("payload of a frame not for this node changed");
        end
      end
      return;
    end
    if (header_out[15:8] != header_in[15:8] - 8'd1) begin
      fail($sformatf("hop count not decremented, frame from %0d, %h in, %h out", frame.start, header_in, header_out));
      for (int cycle = frame.start - 8; cycle < frame.start + 12; cycle++) begin
        $display("    %0d in %b %h out %b %h disturbed %b", cycle, in_valid_history[cycle], in_word_history[cycle],
                 out_valid_history[cycle], out_word_history[cycle], disturbed_history[cycle]);
      end
    end
    if (header_in[15:8] != 8'd1) begin
      if (header_out[7:4] != header_in[7:4]) begin
        fail("status written by a node that does not execute");
      end
      return;
    end

    // executed here
    case (header_in[3:0])
      4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
        logic [3:0] expected;
        expected = seen_reset_history[decide] ? 4'd3 : (state_history[decide] == NODE_PENDING) ? 4'd2 : 4'd1;
        if (header_out[7:4] != expected) begin
          fail($sformatf("status %0d, expected %0d", header_out[7:4], expected));
        end
        command_status = header_out[7:4];
        judged.push_back('{decide, seen_reset_history[decide], header_out[7:4]});
        if (header_out[7:4] == 4'd2 || header_out[7:4] == 4'd3) begin
          refused_seen++;
        end
      end
      4'd6: begin
        fetch_status = header_out[7:4];
        for (int word = 0; word < 4; word++) begin
          fetch_payload[32*word +: 32] = out_word_history[frame.start + LATENCY + 1 + word];
        end
        if (fetch_status != {2'b10, state_history[decide]}) begin
          fail("fetch status does not give the node state");
        end
        if (fetch_status == 4'd10) begin
          if (!accepted_snapshot[decide].executed) begin
            fail("fetch reads done for a command that was not executed");
          end
          else if (fetch_payload != accepted_snapshot[decide].response) begin
            fail($sformatf("fetch payload %h, expected %h", fetch_payload, accepted_snapshot[decide].response));
          end
        end
        else if (fetch_payload != '0) begin
          fail("fetch payload not zero");
        end
        if (fetch_status == 4'd8 && any_snapshot[decide]) begin
          fail("fetch reads none after an accepted command");
        end
        if (fetch_status != 4'd8 && !any_snapshot[decide]) begin
          fail("fetch reads a command state with none accepted");
        end
        if (fetch_status == 4'd11 && !abort_snapshot[decide]) begin
          fail("fetch reads aborted with no main reset");
        end
      end
      4'd7: begin
        if (header_out[7:4] != 4'd1) begin
          fail("ring counter status");
        end
        ring_count_value = out_word_history[frame.start + LATENCY + 1];
        if (ring_count_value != 32'(refusals_since_reset(decide))) begin
          fail($sformatf("refused count %0d, expected %0d", ring_count_value, refusals_since_reset(decide)));
        end
      end
      default: begin
        if (header_out[7:4] != header_in[7:4]) begin
          fail("status of a reserved command changed");
        end
      end
    endcase
    if (header_in[3:0] < 4'd6 || header_in[3:0] > 4'd7) begin
      for (int word = 1; word < frame.sent; word++) begin
        if (out_word_history[frame.start + LATENCY + word] != frame.words[word]) begin
          fail("payload changed");
        end
      end
    end
  endtask

  // host side
  function automatic logic [31:0] header(input logic [3:0] command, input logic [9:0] address, input logic [7:0] hops);
    return {6'd0, address, hops, 4'd0, command};
  endfunction

  // The ring clock rises half a period after the phase and falls a period after it
  function automatic logic at_ring_negedge();
    return $time > ring_phase && ($time - ring_phase) % (2 * RING_HALF) == 0;
  endfunction

  // Send a frame of some of its words from the next falling edge, then gap idle cycles
  task automatic send(input logic [31:0] words [5], input int count, input int gap);
    frame_t frame;
    if (!at_ring_negedge()) begin
      @(negedge ring_clk);
    end
    frame.start = ring_cycle;
    frame.sent = count;
    frame.words = words;
    for (int word = 0; word < count; word++) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[word];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 32'($urandom);
    frames.push_back(frame);
    repeat (gap) @(negedge ring_clk);
  endtask

  task automatic command(input logic [3:0] code, input logic [9:0] address, input logic [127:0] data, input int gap);
    logic [31:0] words [5];
    words[0] = header(code, address, 8'd1);
    for (int word = 0; word < 4; word++) begin
      words[word + 1] = data[32*word +: 32];
    end
    send(words, payload_words(code) + 1, gap);
  endtask

  task automatic settle();
    repeat (LATENCY + 12) @(negedge ring_clk);
  endtask

  task automatic fetch(output logic [3:0] status, output logic [127:0] payload);
    command(4'd6, 10'd0, 128'($urandom), 0);
    settle();
    status = fetch_status;
    payload = fetch_payload;
  endtask

  task automatic ring_counter(output logic [31:0] count);
    command(4'd7, 10'd0, 128'($urandom), 0);
    settle();
    count = ring_count_value;
  endtask

  // resets of each domain, at least their stated length
  task automatic pulse_main_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(1 + $urandom % 900);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(1 + $urandom % 9000);
    ring_rst_n = 1'b1;
  endtask

  // wait for the main domain to be out of reset and seen so at the ring
  task automatic main_ready();
    while (main_reset || u_ring.main_reset_seen || u_control.ring_reset_seen) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
  endtask

  // check a benchmark entry through the ring
  task automatic expect_bench(input logic [6:0] index, input logic [63:0] value, input string what);
    logic [3:0]   status;
    logic [127:0] payload;
    command(4'd4, 10'(index), '0, 6);
    fetch(status, payload);
    if (status != 4'd10 || payload[63:0] != value) begin
      fail($sformatf("%s: benchmark %0d reads %h (status %0d), expected %h", what, index, payload[63:0], status, value));
    end
  endtask

  initial begin
    int unsigned  seed;
    logic [3:0]   status;
    logic [127:0] payload;
    logic [31:0]  count;
    logic [127:0] value;
    logic [63:0]  bench_value;
    logic [31:0]  words [5];
    int           done_count;
    int           aborted_count;
    int           refused_count;
    int           lost_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ring unit test, seed %0d, ring clock phase %0d ps", seed, ring_phase);

    terms_stage = '0;
    bench_stage = '0;
    for (int index = 0; index < 1024; index++) terms_table[index] = {4{32'($urandom)}};
    for (int index = 0; index < 128; index++) bench_table[index] = {2{32'($urandom)}};

    // both resets at power-up
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    main_ready();

    $display("basic commands");
    fetch(status, payload);
    if (status != 4'd8) fail("fetch after reset does not read none");
    value = {4{32'($urandom)}};
    command(4'd1, 10'd517, value, 6);
    command(4'd2, 10'd517, '0, 6);
    fetch(status, payload);
    if (status != 4'd10 || payload != value) fail($sformatf("terms read back %h, status %0d", payload, status));
    bench_value = {2{32'($urandom)}};
    command(4'd3, 10'd77, {64'($urandom), bench_value}, 6);
    fetch(status, payload);
    if (status != 4'd10 || payload != '0) fail("write response not zero");
    expect_bench(7'd77, bench_value, "benchmark write");
    for (int index = 0; index < 11; index++) begin
      command(4'd5, 10'(index), '0, 6);
      fetch(status, payload);
      if (status != 4'd10) fail("counter read not done");
    end
    count_enable = 1'b1;
    repeat (500) @(negedge clk);
    count_enable = 1'b0;
    repeat (5) @(negedge clk);
    for (int index = 0; index < 9; index++) begin
      command(4'd5, 10'(index), '0, 6);
      fetch(status, payload);
      if (payload[31:0] != counter_model[index] || payload[31:0] == 32'd0 && index < 8) begin
        fail($sformatf("counter %0d reads %0d, expected %0d", index, payload[31:0], counter_model[index]));
      end
    end
    command(4'd5, 10'd9, '0, 6);
    fetch(status, payload);
    if (payload != '0) fail("counter 9 not zero");

    $display("hop counts, short frames and reserved commands");
    words[0] = header(4'd3, 10'd5, 8'd0);
    words[1] = 32'h1111_1111;
    words[2] = 32'h2222_2222;
    send(words, 3, 6);
    words[0] = header(4'd3, 10'd5, 8'd2);
    send(words, 3, 6);
    words[0] = header(4'd3, 10'd5, 8'd1);
    send(words, 2, 6);
    words[0] = header(4'd1, 10'd5, 8'd1);
    send(words, 3, 6);
    for (int code = 8; code < 16; code++) begin
      words[0] = header(4'(code), 10'd5, 8'd1);
      send(words, 1, 2);
    end
    words[0] = header(4'd0, 10'd5, 8'd1);
    send(words, 1, 6);
    settle();
    expect_bench(7'd5, bench_table[5], "frames not for this node");
    ring_counter(count);
    if (count != 32'd0) fail("refusals without a reason");

    $display("no-refusal spacing");
    for (int round = 0; round < 40; round++) begin
      command(4'd1, 10'($urandom % 1024), {4{32'($urandom)}}, 5);
    end
    for (int round = 0; round < 40; round++) begin
      command(4'd3, 10'($urandom % 128), {4{32'($urandom)}}, 5);
    end
    for (int round = 0; round < 40; round++) begin
      command(4'(2 + 2 * ($urandom % 2)), 10'($urandom % 128), '0, 5);
    end
    settle();
    ring_counter(count);
    if (count != 32'd0) fail($sformatf("%0d refusals at the stated spacing", count));
    for (int gap = 0; gap <= 5; gap++) begin
      int refused_before;
      int header_spacing;
      refused_before = refused_seen;
      for (int round = 0; round < 30; round++) begin
        command(4'd5, 10'(round % 9), '0, gap);
      end
      settle();
      header_spacing = gap + 1;
      $display("  one-word commands every %0d cycles: %0d of 30 refused", header_spacing, refused_seen - refused_before);
      if (header_spacing >= 4 && refused_seen != refused_before) fail("refusal at a header spacing of 4 or more");
      // below a spacing of 4 the node accepts every ceil(4 / spacing)-th command
      if (header_spacing < 4 && refused_seen - refused_before != 30 - (30 + (header_spacing == 1 ? 3 : 1)) / (header_spacing == 1 ? 4 : 2)) begin
        fail("refusals below a spacing of 4");
      end
    end
    for (int gap = 0; gap <= 2; gap++) begin
      int refused_before;
      refused_before = refused_seen;
      for (int round = 0; round < 30; round++) begin
        command(4'd1, 10'($urandom % 1024), {4{32'($urandom)}}, gap);
      end
      settle();
      $display("  terms writes every %0d cycles: %0d of 30 refused", 5 + gap, refused_seen - refused_before);
      if (refused_seen != refused_before) fail("terms writes refused");
    end
    for (int gap = 0; gap <= 2; gap++) begin
      int refused_before;
      refused_before = refused_seen;
      for (int round = 0; round < 30; round++) begin
        command(4'd3, 10'($urandom % 128), {4{32'($urandom)}}, gap);
      end
      settle();
      $display("  benchmark writes every %0d cycles: %0d of 30 refused", 3 + gap, refused_seen - refused_before);
      if (gap >= 1 && refused_seen != refused_before) fail("benchmark writes refused at a spacing of 4 or more");
    end

    $display("case d: 16 back-to-back shortest frames");
    begin
      int refused_before;
      int accepted_before;
      int executed_before;
      ring_counter(count);
      refused_before = int'(count);
      accepted_before = accepted_count;
      executed_before = executed_count;
      for (int frame = 0; frame < 16; frame++) begin
        command(4'd4, 10'(frame), '0, 0);
      end
      settle();
      ring_counter(count);
      $display("  reads: %0d accepted and executed, %0d refused", executed_count - executed_before, int'(count) - refused_before);
      if (accepted_count - accepted_before != executed_count - executed_before) fail("accepted reads not executed");
      if (int'(count) - refused_before + accepted_count - accepted_before != 16) fail("reads not all counted");
      refused_before = int'(count);
      accepted_before = accepted_count;
      for (int frame = 0; frame < 16; frame++) begin
        command(4'd3, 10'(frame), {64'd0, 48'h5a5a_0000_0000 | 48'(frame)}, 0);
      end
      settle();
      ring_counter(count);
      $display("  benchmark writes: %0d accepted, %0d refused", accepted_count - accepted_before, int'(count) - refused_before);
      if (int'(count) - refused_before + accepted_count - accepted_before != 16) fail("writes not all counted");
      for (int frame = 0; frame < 16; frame++) begin
        if ((bench_table[frame][47:32] == 16'h5a5a) != (bench_table[frame][15:0] == 16'(frame))) fail("torn write");
      end
      if (accepted_count == accepted_before) fail("no write accepted");
    end

    $display("case c: commands in a main reset, and the first cycle after it");
    for (int trial = 0; trial < 8; trial++) begin
      int accepted_before;
      int executed_before;
      int first;
      bench_value = {32'($urandom), 32'hc0de_0000 | 32'(trial)};
      main_ready();
      fork
        pulse_main_reset(150 + $urandom % 100);
      join_none
      while (!u_ring.main_reset_seen) @(negedge ring_clk);
      judged.delete();
      for (int frame = 0; frame < 3; frame++) begin
        command(4'd3, 10'd100, {64'd0, 64'hdead_0000_0000_0000}, 0);
      end
      accepted_before = accepted_count;
      executed_before = executed_count;
      while (u_ring.main_reset_seen) begin
        command(4'd4, 10'd100, '0, 0);
      end
      for (int frame = 0; frame < 8; frame++) begin
        command(4'd4, 10'd100, '0, 0);
      end
      settle();
      first = -1;
      for (int entry = 1; entry < judged.size(); entry++) begin
        if (first < 0 && judged[entry - 1].seen && !judged[entry].seen) begin
          first = entry;
        end
      end
      if (first < 0) begin
        foreach (judged[entry]) $display("    decide %0d seen %0d status %0d", judged[entry].decide, judged[entry].seen, judged[entry].status);
        fail("no command decided across the end of the main reset");
      end
      else if (judged[first].status != 4'd1 || judged[first - 1].status != 4'd3) begin
        fail($sformatf("statuses %0d then %0d across the end of the main reset", judged[first - 1].status,
                       judged[first].status));
      end
      if (executed_count - executed_before != accepted_count - accepted_before || accepted_count == accepted_before) begin
        fail("commands after the main reset not all executed");
      end
      fetch(status, payload);
      if (status != 4'd10) fail($sformatf("command after the main reset not done, status %0d", status));
      command(4'd3, 10'd100, {64'd0, bench_value}, 6);
      expect_bench(7'd100, bench_value, "write after the main reset");
    end
    if (bench_table[100] == 64'hdead_0000_0000_0000) fail("write in the main reset executed");

    $display("case b: a command accepted just before a main reset");
    done_count = 0;
    aborted_count = 0;
    refused_count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      main_ready();
      bench_value = {32'($urandom), 32'($urandom)};
      fork
        begin
          repeat (trial % 12) @(posedge ring_clk);
          #($urandom % 10000);
          pulse_main_reset(48 + $urandom % 20);
        end
      join_none
      command(4'd3, 10'd101, {64'd0, bench_value}, 0);
      settle();
      repeat (40) @(negedge ring_clk);
      main_ready();
      fetch(status, payload);
      if (command_status != 4'd1) begin
        refused_count++;
      end
      else if (status == 4'd10) begin
        done_count++;
        if (bench_table[101] != bench_value) fail("done, but the write is missing");
      end
      else if (status == 4'd11) begin
        aborted_count++;
      end
      else begin
        fail($sformatf("command before a main reset reads status %0d, neither done nor aborted", status));
      end
    end

    $display("  %0d read done, %0d aborted, %0d refused in the reset", done_count, aborted_count, refused_count);
    if (done_count == 0 || aborted_count == 0) fail("case b did not reach both outcomes");

    $display("case a: ring resets alone during commands");
    lost_before = accepted_count - executed_count;
    for (int trial = 0; trial < 30; trial++) begin
      main_ready();
      fork
        begin
          repeat ($urandom % 30) @(posedge ring_clk);
          #($urandom % 10000);
          pulse_ring_reset(4 + $urandom % 6);
        end
      join_none
      for (int frame = 0; frame < 8; frame++) begin
        case ($urandom % 3)
          0: command(4'd3, 10'($urandom % 128), {4{32'($urandom)}}, $urandom % 4);
          1: command(4'd1, 10'($urandom % 1024), {4{32'($urandom)}}, $urandom % 4);
          default: command(4'd4, 10'($urandom % 128), '0, $urandom % 4);
        endcase
      end
      while (ring_reset || ring_port_reset) @(negedge ring_clk);
      repeat (4) @(negedge ring_clk);
      fetch(status, payload);
      if (status == 4'd8 && trial % 2 == 0) begin
        // nothing taken since the reset, as expected
      end
      ring_counter(count);
    end

    $display("  %0d accepted commands lost to ring resets, none executed without an accept", accepted_count - executed_count - lost_before);

    $display("random traffic with resets of each domain");
    count_enable = 1'b1;
    for (int round = 0; round < 300; round++) begin
      if (chance(4)) begin
        fork
          begin
            #($urandom % 20000);
            pulse_main_reset(48 + $urandom % 100);
          end
        join_none
      end
      if (chance(4)) begin
        fork
          begin
            #($urandom % 20000);
            pulse_ring_reset(4 + $urandom % 8);
          end
        join_none
      end
      case ($urandom % 8)
        0: command(4'd1, 10'($urandom % 1024), {4{32'($urandom)}}, $urandom % 6);
        1: command(4'd2, 10'($urandom % 1024), '0, $urandom % 6);
        2: command(4'd3, 10'($urandom % 128), {4{32'($urandom)}}, $urandom % 6);
        3: command(4'd4, 10'($urandom % 128), '0, $urandom % 6);
        4: command(4'd5, 10'($urandom % 12), '0, $urandom % 6);
        5: command(4'd6, 10'd0, '0, $urandom % 6);
        6: command(4'd7, 10'd0, '0, $urandom % 6);
        default: command(4'($urandom % 16), 10'($urandom % 1024), {4{32'($urandom)}}, $urandom % 6);
      endcase
    end
    count_enable = 1'b0;
    #200000;
    main_ready();
    settle();

    $display("accepted %0d commands, executed %0d, refused %0d", accepted_count, executed_count, refused_seen);
    if (errors == 0) begin
      $display("PASS ring unit test");
    end
    else begin
      $display("FAIL ring unit test, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(500_000_000);
    $display("FAIL ring unit test, watchdog");
    $finish;
  end

endmodule
