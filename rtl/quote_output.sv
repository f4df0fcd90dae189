// Quote output

module quote_output #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  input  logic                   reserve_valid,
  output logic                   reserve_ready,
  output logic [4:0]             reserve_index,
  input  logic [11:0]            reserve_tag,
  input  logic [35:0]            reserve_yield,
  input  logic [31:0]            reserve_accrued,
  input  logic [1:0]             reserve_status,

  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0]       lane_result_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][4:0]  lane_result_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][40:0] lane_result_value,
  input  logic [LANES-1:0]       lane_result_overflow,

  output logic                   quote_valid,
  output logic [127:0]           quote_data,
  input  logic                   quote_ready,

  output logic                   count_quote,
  output logic                   count_quote_error
);

  localparam int ENTRIES = 16;

  localparam logic [1:0] PRICED = 2'd0;
  localparam logic [1:0] PRICE_RANGE = 2'd1;

  typedef struct packed {
    logic [35:0] yield;
    logic [31:0] accrued;
    logic [31:0] price;
    logic [1:0]  status;
    logic [11:0] tag;
  } quote_t;

  logic [ENTRIES-1:0]                free;
  logic                              reserve;
  logic                              reserve_done;
  logic [3:0]                        free_index;

  logic [LANES-1:0]                  result_take;
  logic [LANES-1:0]                  round_up;
  logic [LANES-1:0][32:0]            rounded;
  logic [LANES-1:0]                  result_valid;
  logic [LANES-1:0][3:0]             result_id;
  logic [LANES-1:0]                  result_range;
  logic [LANES-1:0][31:0]            result_price;
  logic [LANES-1:0]                  result_clk;

  logic [ENTRIES-1:0][3:0]           order;
  logic [4:0]                        order_write;
  logic [4:0]                        order_read;
  logic [LANES:0][4:0]               position;
  logic [4:0]                        order_next;

  quote_t [ENTRIES-1:0]              entry;
  logic                              head_valid;
  logic [3:0]                        head_index;
  quote_t                            head;
  logic                              take;

  quote_t                            skid;
  logic                              skid_valid;
  logic                              skid_clk;
  quote_t                            out;
  logic                              out_load;
  logic                              out_clk;

  // hand out the lowest free entry
  always_comb begin
    free_index = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_index = 4'(i);
      end
    end
  end

  assign reserve_ready = |free;
  assign reserve_index = {1'b0, free_index};
  assign reserve = reserve_valid & reserve_ready;
  assign reserve_done = reserve & (reserve_status != PRICED);

  // Round the clean price to 8.24 and check its range in a stage of its own.
  for (genvar l = 0; l < LANES; l++) begin : rounding
    assign result_take[l] = lane_result_valid[l] & lane_result_request[l];
    assign round_up[l] = lane_result_value[l][7] & ((|lane_result_value[l][6:0]) | lane_result_value[l][8]);
    assign rounded[l] = {1'b0, lane_result_value[l][39:8]} + 33'(round_up[l]);

    always_ff @(posedge clk) begin
      if (reset) begin
        result_valid[l] <= 1'b0;
      end else begin
        result_valid[l] <= result_take[l];
      end
    end

    always_ff @(posedge clk) begin
      result_id[l] <= lane_result_id[l][3:0];
      result_range[l] <= lane_result_overflow[l] | lane_result_value[l][40] | rounded[l][32];
    end

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_take[l] | reset),
      .test_enable (scan_en),
      .gated_clk   (result_clk[l])
    );

    logic [31:0] price;

    always_ff @(posedge result_clk[l]) begin
      price <= rounded[l][31:0];
    end

    assign result_price[l] = price;
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    logic        reserve_here;
    logic        result_here;
    logic [31:0] price_in;
    logic        range_in;
    logic        fields_clk;
    logic        price_clk;
    logic [11:0] tag;
    logic [35:0] yield;
    logic [31:0] accrued;
    logic [31:0] price;
    logic [1:0]  status;

    assign reserve_here = reserve & (free_index == 4'(i));

    always_comb begin
      result_here = 1'b0;
      price_in = result_price[0];
      range_in = result_range[0];
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result_id[l] == 4'(i)) begin
          result_here = 1'b1;
          price_in = result_price[l];
          range_in = result_range[l];
        end
      end
    end

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (reserve_here | reset),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    clock_gate u_price_gate (
      .clk         (clk),
      .enable      (result_here | reset),
      .test_enable (scan_en),
      .gated_clk   (price_clk)
    );

    // clear the accrued field of both error statuses
    always_ff @(posedge fields_clk) begin
      tag <= reserve_tag;
      yield <= reserve_yield;
      accrued <= reserve_status[1] ? 32'd0 : reserve_accrued;
    end

    always_ff @(posedge price_clk) begin
      price <= price_in;
    end

    always_ff @(posedge clk) begin
      if (reserve_here) begin
        status <= reserve_status;
      end else if (result_here) begin
        status <= range_in ? PRICE_RANGE : PRICED;
      end
    end

    // the price field is zero unless priced
    assign entry[i].tag = tag;
    assign entry[i].status = status;
    assign entry[i].price = (status == PRICED) ? price : 32'd0;
    assign entry[i].accrued = accrued;
    assign entry[i].yield = yield;
  end

  // free entries
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (reserve && free_index == 4'(i)) begin
          free[i] <= 1'b0;
        end else if (take && head_index == 4'(i)) begin
          free[i] <= 1'b1;
        end
      end
    end
  end

  // Queue completed entries in completion order. A reservation that completes at once goes first,
  // then the lanes in index order.
  assign position[0] = order_write + 5'(reserve_done);

  for (genvar l = 0; l < LANES; l++) begin : positions
    assign position[l + 1] = position[l] + 5'(result_valid[l]);
  end

  assign order_next = position[LANES];

  always_ff @(posedge clk) begin
    if (reserve_done) begin
      order[order_write[3:0]] <= free_index;
    end
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l]) begin
        order[position[l][3:0]] <= result_id[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
    end else begin
      order_write <= order_next;
      if (take) begin
        order_read <= order_read + 5'd1;
      end
    end
  end

  assign head_valid = (order_read != order_write);
  assign head_index = order[order_read[3:0]];
  assign head = entry[head_index];

  // Two-entry output stage. quote_ready reaches only the valid flops and the enable of the output
  // register's clock gate, and the head is taken whenever the skid register is empty.
  assign take = head_valid & ~skid_valid;
  assign out_load = quote_ready | ~quote_valid;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      quote_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      quote_valid <= (quote_valid & ~quote_ready) | skid_valid | head_valid;
      skid_valid <= quote_valid & ~quote_ready & (skid_valid | head_valid);
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= head;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out <= skid_valid ? skid : head;
  end

  assign quote_data = 128'(out);

  // count quotes as they leave
  always_ff @(posedge clk) begin
    count_quote <= quote_valid & quote_ready;
    count_quote_error <= quote_valid & quote_ready & (out.status != PRICED);
  end

endmodule
