// Request store

module request_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_record,

  output logic         record_valid,
  output logic [127:0] record,
  input  logic         record_ready,

  output logic [8:0]   count
);

  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic               read;
  logic               write;
  logic               access;
  logic [7:0]         access_address;
  logic [127:0]       macro_data;

  logic               read_in_flight;
  logic [1:0]         held;
  logic               fill_select;
  logic               drain_select;
  logic [1:0]         entry_full;
  logic [1:0]         entry_load;
  logic [1:0]         entry_clk;
  logic [1:0][127:0]  entry;
  logic               pop;

  // Start a read only while an output entry is sure to be free when the data arrives, counting
  // neither this cycle's pop nor anything from the dispatcher, so that push_ready depends on this
  // unit's own flops alone.
  assign held = 2'(entry_full[0]) + 2'(entry_full[1]) + 2'(read_in_flight);
  assign read = (count != 9'd0) & (held < 2'd2);
  assign push_ready = ~read & ~count[8];
  assign write = push_valid & push_ready;

  // one address for both halves, reads first
  assign access = read | write;
  assign access_address = read ? read_pointer : write_pointer;

  for (genvar i = 0; i < 2; i++) begin : halves
    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (access),
      .write_enable (write),
      .address      (access_address),
      .write_data   (push_record[64*i +: 64]),
      .read_data    (macro_data[64*i +: 64])
    );
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      count <= count + 9'(write) - 9'(read);
    end
  end

  // output entries
  assign pop = record_valid & record_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_in_flight <= 1'b0;
      fill_select <= 1'b0;
      drain_select <= 1'b0;
      entry_full <= 2'b00;
    end else begin
      read_in_flight <= read;
      if (read_in_flight) begin
        fill_select <= ~fill_select;
      end
      if (pop) begin
        drain_select <= ~drain_select;
      end
      for (int i = 0; i < 2; i++) begin
        if (entry_load[i]) begin
          entry_full[i] <= 1'b1;
        end else if (pop && drain_select == 1'(i)) begin
          entry_full[i] <= 1'b0;
        end
      end
    end
  end

  // take the read data straight into an entry
  for (genvar i = 0; i < 2; i++) begin : entries
    assign entry_load[i] = read_in_flight & (fill_select == 1'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [127:0] entry_data;

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= macro_data;
    end

    assign entry[i] = entry_data;
  end

  assign record_valid = entry_full[drain_select];
  assign record = entry[drain_select];

endmodule
