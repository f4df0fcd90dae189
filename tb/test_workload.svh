// Workload run

  task automatic test_workload();
    int workload_bonds [$];
    int bond_indices [$];
    logic [127:0] bond_values [$];
    int bench_indices [$];
    logic [63:0] bench_values [$];
    int stretch;
    int more;
    int tag;
    int waited;
    real cycles_per_quote;

    watchdog_ns = 120000.0;
    bring_up(64.0, 6);

    // twenty-coupon bonds, and benchmark bonds of up to 64 periods
    workload_bonds = '{3, 70, 135, 200, 261, 333, 402, 480, 512, 600, 666, 701, 800, 901, 1000, 1023};
    foreach (workload_bonds[k]) begin
      int frequency;
      int day_count;
      frequency = random_range(0, 3);
      day_count = random_range(0, 1);
      bond_indices.push_back(workload_bonds[k]);
      bond_values.push_back(bond_terms(real'(random_range(200, 800)) / 100.0, frequency, day_count, 20,
                                       period_length(frequency, day_count), k % 4));
    end
    bond_indices.push_back(10);
    bond_values.push_back(bond_terms(4.5, 1, 0, 20, 182, 0));
    bond_indices.push_back(20);
    bond_values.push_back(bond_terms(3.0, 1, 1, 40, 180, 1));
    bond_indices.push_back(30);
    bond_values.push_back(bond_terms(5.25, 1, 0, 64, 183, 2));
    bond_indices.push_back(40);
    bond_values.push_back(bond_terms(2.0, 0, 0, 10, 365, 3));
    load_terms(bond_indices, bond_values);
    bench_indices = '{0, 1, 2, 3};
    bench_values = '{bench_entry(3.9, 10), bench_entry(4.2, 20), bench_entry(4.6, 30), bench_entry(3.1, 40)};
    load_bench(bench_indices, bench_values);
    progress("tables loaded");

    // Cycles per quote are measured over the quotes of the back-to-back stretch alone, from its
    // first quote to its last, divided by the number of quotes less one.
    stretch = 600;
    more = 700;
    quote_ready_mode = 0;
    request_gap_max = 0;
    for (int k = 0; k < stretch; k++) begin
      random_request(workload_bonds, 0, tag);
      quote_watch_tags[tag] = 1'b1;
    end
    for (int k = 0; k < more; k++)
      random_request(workload_bonds, 0, tag);
    quote_watch = 1'b1;
    waited = 0;
    while (quote_watch_count < stretch && waited < 20 * stretch) begin
      @(posedge clk);
      waited++;
    end
    quote_watch = 1'b0;
    check(quote_watch_count == stretch, $sformatf("only %0d of %0d stretch quotes seen", quote_watch_count, stretch));
    cycles_per_quote = real'(quote_watch_last - quote_watch_first) / real'(quote_watch_count - 1);
    $display("FIGURE cycles_per_quote %.3f", cycles_per_quote);
    progress($sformatf("%0d back-to-back twenty-coupon quotes, %.3f cycles a quote", quote_watch_count, cycles_per_quote));

    // ticks at the highest rate while requests go on
    for (int k = 0; k < 8; k++)
      random_tick(bench_indices, 0);
    progress("ticks sent");
    finish_traffic(bench_indices);
  endtask
