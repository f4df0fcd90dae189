// Request intake

module request_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         req_ready,

  output logic         intake_request,
  output logic [9:0]   intake_address,
  input  logic         intake_grant,
  input  logic         intake_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] intake_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         push_valid,
  input  logic         push_ready,
  output logic [127:0] push_record,
  input  logic [8:0]   store_count,

  output logic         count_request
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STORE_DEPTH = 256;

  // tag, kind and rate keep their request positions in the record
  localparam int REQUEST_WIDTH = 12 + 1 + 36;

  // record fields from the terms
  typedef struct packed {
    logic        terms_error;
    logic [27:0] reciprocal;
    logic [8:0]  difference;
    logic [7:0]  periods;
    logic [1:0]  frequency;
    logic [23:0] coupon;
    logic [6:0]  benchmark;
  } record_terms_t;

  localparam int TERMS_WIDTH = $bits(record_terms_t);

  if (REQUEST_WIDTH + TERMS_WIDTH > 128) begin : record_width_check
    $error("queued record needs %0d bits", REQUEST_WIDTH + TERMS_WIDTH);
  end

  logic [90:0]                                request_data;
  logic                                       accepted;

  logic [QUEUE_DEPTH-1:0][REQUEST_WIDTH-1:0]  entry_request;
  logic [QUEUE_DEPTH-1:0][TERMS_WIDTH-1:0]    entry_terms;
  logic [QUEUE_DEPTH-1:0]                     entry_load;
  logic [QUEUE_DEPTH-1:0]                     entry_form;
  logic [QUEUE_DEPTH-1:0]                     request_clk;
  logic [QUEUE_DEPTH-1:0]                     terms_clk;
  logic [2:0]                                 write_pointer;
  logic [2:0]                                 issue_pointer;
  logic [2:0]                                 form_pointer;
  logic [2:0]                                 push_pointer;
  logic                                       push;

  logic [15:0]                                settle;
  logic [15:0]                                settle3;
  logic                                       day_count;
  logic [16:0]                                difference;
  record_terms_t                              formed;

  logic [2:0]                                 queued;
  logic [3:0]                                 held;
  logic [3:0]                                 queue_need;
  logic [9:0]                                 store_need;

  // Capture the port in every cycle. The request is taken on from the capture flops only in the cycle
  // after a transfer, so that the port reaches nothing but flops and one gate.
  always_ff @(posedge clk) begin
    request_data <= req_data[90:0];
    accepted <= req_valid & req_ready;
  end

  assign count_request = accepted;

  // queue pointers
  assign push = push_valid & push_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      issue_pointer <= 3'd0;
      form_pointer <= 3'd0;
      push_pointer <= 3'd0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (intake_grant) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (intake_rvalid) begin
        form_pointer <= form_pointer + 3'd1;
      end
      if (push) begin
        push_pointer <= push_pointer + 3'd1;
      end
    end
  end

  // Until its terms return, an entry holds the bond and the settlement days where the record's terms
  // fields will go, at their request positions.
  assign intake_request = (issue_pointer != write_pointer);
  assign intake_address = entry_terms[issue_pointer[1:0]][9:0];
  assign settle = entry_terms[form_pointer[1:0]][25:10];
  assign settle3 = entry_terms[form_pointer[1:0]][41:26];

  // form the terms fields as the terms return
  assign day_count = intake_rdata[26];

  always_comb begin
    if (day_count) begin
      difference = {1'b0, settle3} - {1'b0, intake_rdata[66:51]};
    end else begin
      difference = {1'b0, settle} - {1'b0, intake_rdata[50:35]};
    end
  end

  always_comb begin
    formed.terms_error = difference[16] | (difference[15:0] >= {7'd0, intake_rdata[75:67]}) | (intake_rdata[34:27] == 8'd0);
    formed.reciprocal = intake_rdata[103:76];
    formed.difference = difference[8:0];
    formed.periods = intake_rdata[34:27];
    formed.frequency = intake_rdata[25:24];
    formed.coupon = intake_rdata[23:0];
    formed.benchmark = intake_rdata[110:104];
  end

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entries
    assign entry_load[i] = accepted & (write_pointer[1:0] == 2'(i));
    assign entry_form[i] = intake_rvalid & (form_pointer[1:0] == 2'(i));

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (entry_load[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (request_clk[i])
    );

    clock_gate u_terms_gate (
      .clk         (clk),
      .enable      (entry_load[i] | entry_form[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (terms_clk[i])
    );

    logic [REQUEST_WIDTH-1:0] request_fields;
    logic [TERMS_WIDTH-1:0]   terms_fields;

    always_ff @(posedge request_clk[i]) begin
      request_fields <= request_data[REQUEST_WIDTH-1:0];
    end

    always_ff @(posedge terms_clk[i]) begin
      if (entry_form[i]) begin
        terms_fields <= formed;
      end else begin
        terms_fields <= TERMS_WIDTH'(request_data[90:REQUEST_WIDTH]);
      end
    end

    assign entry_request[i] = request_fields;
    assign entry_terms[i] = terms_fields;
  end

  // push formed records in order
  assign push_valid = (push_pointer != form_pointer);
  assign push_record = 128'({entry_terms[push_pointer[1:0]], entry_request[push_pointer[1:0]]});

  // Credit for req_ready. A transfer in this cycle is not known yet, so the present ready counts as
  // one. The next is granted only if the queue and the store still fit one more record with no push
  // or store read after this cycle.
  assign queued = write_pointer - push_pointer;
  assign held = 4'(queued) + 4'(accepted);
  assign queue_need = held - 4'(push) + 4'(req_ready) + 4'd1;
  assign store_need = 10'(store_count) + 10'(held) + 10'(req_ready) + 10'd1;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (queue_need <= 4'(QUEUE_DEPTH)) & (store_need <= 10'(STORE_DEPTH));
    end
  end

endmodule
