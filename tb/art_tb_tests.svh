    // node4 line from four branch bytes and pointers
    static function automatic logic [255:0] make_node4(input int prefix_length, input int count, input logic [127:0] key, input int depth,
                                                       input logic [7:0] bytes [4], input logic [31:0] pointers [4]);
      logic [31:0] branches;
      logic [127:0] words;
      for (int j = 0; j < 4; j++) begin
        /*verilator unroll_disable*/
        branches[8 * j +: 8] = bytes[j];
        words[32 * j +: 32] = pointers[j];
      end
      return node4_line(prefix_length, count, key, depth, branches, words);
    endfunction

    static function automatic int onchip_number(input int row, input int bank);
      return 8 * row + bank;
    endfunction

    // sustained conflict-free workload: the k-th line of every lookup lies in bank k
    static logic [127:0] workload_keys [256];

    static function automatic logic [31:0] build_workload_tree();
      logic [127:0] key;
      logic [127:0] key1;
      logic [127:0] key2;
      logic [127:0] key3;
      logic [7:0] bytes0 [16];
      logic [7:0] bytes1 [16];
      logic [7:0] bytes2 [16];
      logic [7:0] bytes3 [16];
      logic [7:0] branch [4];
      logic [31:0] pointer [4];
      int node1;
      int node2;
      int node3;
      int leaf;
      key = random_key();
      key = set_key_byte(key, 0, 8'h5a);
      void'(distinct_bytes(4, bytes0));
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        branch[i] = bytes0[i];
        pointer[i] = {KIND_NODE4, onchip_line(onchip_number(i, 1))};
      end
      onchip_build[onchip_number(0, 0)] = make_node4(1, 4, key, 0, branch, pointer);
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        key1 = set_key_byte(key, 1, bytes0[i]);
        void'(distinct_bytes(4, bytes1));
        for (int j = 0; j < 4; j++) begin
          /*verilator unroll_disable*/
          branch[j] = bytes1[j];
          pointer[j] = {KIND_NODE4, onchip_line(onchip_number(4 * i + j, 2))};
        end
        onchip_build[onchip_number(i, 1)] = make_node4(0, 4, key1, 2, branch, pointer);
        for (int j = 0; j < 4; j++) begin
          /*verilator unroll_disable*/
          node2 = 4 * i + j;
          key2 = set_key_byte(key1, 2, bytes1[j]);
          key2 = set_key_byte(key2, 3, 8'($urandom));
          key2 = set_key_byte(key2, 4, 8'($urandom));
          void'(distinct_bytes(4, bytes2));
          for (int k = 0; k < 4; k++) begin
            /*verilator unroll_disable*/
            branch[k] = bytes2[k];
            pointer[k] = {KIND_NODE4, onchip_line(onchip_number(4 * node2 + k, 3))};
          end
          onchip_build[onchip_number(node2, 2)] = make_node4(2, 4, key2, 3, branch, pointer);
          for (int k = 0; k < 4; k++) begin
            /*verilator unroll_disable*/
            node3 = 4 * node2 + k;
            key3 = set_key_byte(key2, 5, bytes2[k]);
            void'(distinct_bytes(4, bytes3));
            for (int m = 0; m < 4; m++) begin
              /*verilator unroll_disable*/
              branch[m] = bytes3[m];
              pointer[m] = {KIND_LEAF, onchip_line(onchip_number(4 * node3 + m, 4))};
            end
            onchip_build[onchip_number(node3, 3)] = make_node4(0, 4, key3, 6, branch, pointer);
            for (int m = 0; m < 4; m++) begin
              /*verilator unroll_disable*/
              leaf = 4 * node3 + m;
              workload_keys[leaf] = set_key_byte(key3, 6, bytes3[m]);
              for (int b = 7; b < 16; b++)
                workload_keys[leaf] = set_key_byte(workload_keys[leaf], b, 8'($urandom));
              onchip_build[onchip_number(leaf, 4)] = leaf_line(workload_keys[leaf], random_value());
            end
          end
        end
      end
      node1 = 0;
      return {KIND_NODE4, onchip_line(onchip_number(0, 0))};
    endfunction

    static task automatic test_workload();
      region_t region;
      logic [31:0] root;
      int first;
      int interval;
      int bound;
      region = cfg_region;
      region.onchip_base = 18'h00123;
      cfg_region = region;
      clear_images();
      root = build_workload_tree();
      load_image();
      configure(root, region, all_lanes);
      lookup_rate = 100;
      result_rate = 100;
      first = results;
      for (int i = 0; i < 7000; i++)
        offer(workload_keys[random_below(256)]);
      wait_results(first + 6500);
      // The figure is truncated, so the ideal 5/3 cycles at three lanes reads 1666.
      interval = int'((result_cycle[first + 6499] - result_cycle[first + 499]) / 64'd6);
      $display("workload: %0d cycles for 6000 results", result_cycle[first + 6499] - result_cycle[first + 499]);
      $display("FIGURE lookup_interval_x1000 %0d", interval);
      $display("FIGURE lanes %0d", lanes);

      // five lines per lookup, one line per lane and cycle
      bound = 5000 / lanes;
      if (interval > bound)
        fail($sformatf("lookup interval %0d x1000 cycles is above %0d", interval, bound));
      wait_idle("workload");
      check_counters("workload");
    endtask

    // bank run: latency of a one-line lookup, then a stream whose lines all lie in one bank
    static logic [127:0] latency_keys [8];
    static logic [127:0] chain_keys [8][16];
    static logic [127:0] spread_keys [16];

    static function automatic void build_bank_trees();
      logic [7:0] bytes0 [16];
      logic [7:0] bytes1 [16];
      logic [7:0] branch [4];
      logic [31:0] pointer [4];
      logic [127:0] key;
      logic [255:0] data;
      for (int b = 0; b < 8; b++) begin
        /*verilator unroll_disable*/
        latency_keys[b] = random_key();
        onchip_build[onchip_number(5, b)] = leaf_line(latency_keys[b], random_value());

        // three-line chain, all in bank b
        key = random_key();
        void'(distinct_bytes(4, bytes0));
        for (int i = 0; i < 4; i++) begin
          /*verilator unroll_disable*/
          branch[i] = bytes0[i];
          pointer[i] = {KIND_NODE4, onchip_line(onchip_number(21 + i, b))};
        end
        onchip_build[onchip_number(20, b)] = make_node4(0, 4, key, 0, branch, pointer);
        for (int i = 0; i < 4; i++) begin
          /*verilator unroll_disable*/
          void'(distinct_bytes(4, bytes1));
          for (int j = 0; j < 4; j++) begin
            /*verilator unroll_disable*/
            branch[j] = bytes1[j];
            pointer[j] = {KIND_LEAF, onchip_line(onchip_number(25 + 4 * i + j, b))};
            chain_keys[b][4 * i + j] = set_key_byte(set_key_byte(random_key(), 0, bytes0[i]), 1, bytes1[j]);
            onchip_build[onchip_number(25 + 4 * i + j, b)] = leaf_line(chain_keys[b][4 * i + j], random_value());
          end
          onchip_build[onchip_number(21 + i, b)] = make_node4(0, 4, set_key_byte(key, 0, bytes0[i]), 1, branch, pointer);
        end
      end

      // node16 root in banks 0 to 2 with leaves spread over every bank
      void'(distinct_bytes(16, bytes0));
      key = random_key();
      data = header_line(0, 16, key, 0);
      data[127:80] = '0;
      for (int j = 0; j < 16; j++)
        data[8 * (16 + j) +: 8] = bytes0[j];
      onchip_build[400] = data;
      onchip_build[401] = '0;
      onchip_build[402] = '0;
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        spread_keys[j] = set_key_byte(random_key(), 0, bytes0[j]);
        onchip_build[onchip_number(60 + j, (3 + j) % 8)] = leaf_line(spread_keys[j], random_value());
        onchip_build[401 + j / 8][32 * (j % 8) +: 32] = {KIND_LEAF, onchip_line(onchip_number(60 + j, (3 + j) % 8))};
      end
    endfunction

    static task automatic test_bank();
      int latency [8];
      int raw;
      int worst_latency;
      int worst_bandwidth;
      int bandwidth;
      int first;
      int span;
      logic [63:0] window;
      clear_images();
      build_bank_trees();
      load_image();
      configure({KIND_LEAF, onchip_line(onchip_number(5, 0))}, cfg_region, all_lanes);
      result_rate = 100;
      lookup_rate = 100;

      // latency on an idle engine
      worst_latency = 0;
      for (int b = 0; b < 8; b++) begin
        /*verilator unroll_disable*/
        set_root({KIND_LEAF, onchip_line(onchip_number(5, b))});
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
          /*verilator unroll_disable*/
          cycles(30);
          first = results;
          offer(latency_keys[b]);
          wait_results(first + 1);

          // result_ready is high, so the result is taken one edge after the edge that raised result_valid
          if (repeat_count == 0)
            raw = int'(last_latency) - 1;
          else if (int'(last_latency) - 1 != raw)
            fail($sformatf("bank %0d: latency %0d then %0d on an idle engine", b, raw, int'(last_latency) - 1));
        end
        latency[b] = raw - INTAKE_CYCLES - DECODE_CYCLES - RESULT_CYCLES;
        $display("bank %0d: handshake to result_valid %0d cycles, bank latency %0d", b, raw, latency[b]);
        if (latency[b] > worst_latency)
          worst_latency = latency[b];
        if (latency[b] != 6)
          fail($sformatf("bank %0d takes %0d cycles, not 6", b, latency[b]));
      end

      // bandwidth: every lane reads one bank, which then serves a line every cycle
      worst_bandwidth = 1000000;
      span = 1500;
      for (int b = 0; b < 8; b++) begin
        /*verilator unroll_disable*/
        set_root({KIND_NODE4, onchip_line(onchip_number(20, b))});
        first = results;
        latency_peak = '0;
        for (int i = 0; i < span + 300; i++)
          offer(chain_keys[b][random_below(16)]);
        wait_results(first + 150 + span);
        window = result_cycle[first + 149 + span] - result_cycle[first + 149];
        bandwidth = int'((64'(3 * span) * 64'd1000 + window / 2) / window);
        $display("bank %0d: %0d lines in %0d cycles, %0d lines per 1000 cycles", b, 3 * span, window, bandwidth);
        if (bandwidth < worst_bandwidth)
          worst_bandwidth = bandwidth;
        if (bandwidth < 1000)
          fail($sformatf("bank %0d reads %0d lines per 1000 cycles", b, bandwidth));
        wait_idle("bank bandwidth");

        // The bank serves the lanes in round robin, so no lookup waits longer than the bank takes to
        // read the three lines of each of the 64 lookups in flight, with a factor of two for margin.
        $display("bank %0d: longest lookup %0d cycles", b, latency_peak);
        if (latency_peak > 64'(2 * 3 * 64))
          fail($sformatf("bank %0d: a lookup took %0d cycles with every lane on the bank", b, latency_peak));
      end
      $display("FIGURE bank_latency_max %0d", worst_latency);
      $display("FIGURE bank_bandwidth_min_x1000 %0d", worst_bandwidth);

      // one lane reads banks of one row and of both rows back to back
      set_root({KIND_NODE16, onchip_line(400)});
      set_lanes(8'd1);
      for (int i = 0; i < 600; i++)
        offer(i % 7 == 3 ? random_key() : spread_keys[random_below(16)]);
      wait_idle("one lane");
      set_lanes(all_lanes);
      for (int i = 0; i < 600; i++)
        offer(spread_keys[random_below(16)]);
      wait_idle("all lanes");
      check_counters("bank");
    endtask

    // pointers into no region from the pointer lines of every multi-line kind and from node4 slots
    static logic [127:0] stray_keys [$];

    static function automatic logic [31:0] stray_pointer(input int roll);
      return {3'(KIND_LEAF + roll % 5), no_region_line()};
    endfunction

    static function automatic logic [31:0] build_stray_tree();
      logic [7:0] bytes [16];
      logic [7:0] inner [16];
      logic [255:0] data;
      logic [127:0] key;
      logic [127:0] child_key;
      logic [28:0] leaf;
      logic [31:0] pointer;
      int line;
      stray_keys.delete();
      key = random_key();
      void'(distinct_bytes(16, bytes));

      // node256 root in lines 0 to 32, with a node16 in 40 to 42 and a node48 in 50 to 64
      put_line(onchip_line(0), header_line(0, 16, key, 0));
      for (int k = 1; k < 33; k++)
        put_line(onchip_line(k), '0);
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        child_key = set_key_byte(key, 0, bytes[j]);
        if (j == 0)
          pointer = {KIND_NODE16, onchip_line(40)};
        else if (j == 1)
          pointer = {KIND_NODE48, onchip_line(50)};
        else if (j == 2)
          pointer = {KIND_NODE4, onchip_line(70)};
        else if (j < 6) begin
          leaf = onchip_line(80 + j);
          put_line(leaf, leaf_line(child_key, random_value()));
          pointer = {KIND_LEAF, leaf};
        end
        else
          pointer = stray_pointer(j);
        put_word(onchip_line(1) + 29'(bytes[j][7:3]), int'(bytes[j][2:0]), pointer);
        if (j > 2)
          stray_keys.push_back(child_key);
      end

      // node16: half its children in no region
      void'(distinct_bytes(16, inner));
      data = header_line(0, 16, key, 1);
      data[127:80] = '0;
      for (int j = 0; j < 16; j++)
        data[8 * (16 + j) +: 8] = inner[j];
      put_line(onchip_line(40), data);
      put_line(onchip_line(41), '0);
      put_line(onchip_line(42), '0);
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        child_key = set_key_byte(set_key_byte(key, 0, bytes[0]), 1, inner[j]);
        pointer = stray_pointer(j);
        if (j % 2 == 1) begin
          leaf = onchip_line(90 + j);
          put_line(leaf, leaf_line(child_key, random_value()));
          pointer = {KIND_LEAF, leaf};
        end
        put_word(onchip_line(41 + j / 8), j % 8, pointer);
        stray_keys.push_back(child_key);
      end

      // node48: slot j for key byte inner[j]
      put_line(onchip_line(50), header_line(0, 16, key, 1));
      for (int k = 51; k < 65; k++)
        put_line(onchip_line(k), '0);
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        child_key = set_key_byte(set_key_byte(key, 0, bytes[1]), 1, inner[j]);
        line = 51 + int'(inner[j][7:5]);
        data = get_line(onchip_line(line));
        data[8 * inner[j][4:0] +: 8] = 8'(3 * j + 1);
        put_line(onchip_line(line), data);
        pointer = stray_pointer(j + 1);
        if (j % 3 == 0) begin
          leaf = onchip_line(110 + j);
          put_line(leaf, leaf_line(child_key, random_value()));
          pointer = {KIND_LEAF, leaf};
        end
        put_word(onchip_line(59) + 29'((3 * j) / 8), (3 * j) % 8, pointer);
        stray_keys.push_back(child_key);
      end

      // node4: every slot in no region
      data = header_line(0, 4, key, 1);
      data[127:80] = '0;
      for (int j = 0; j < 4; j++) begin
        /*verilator unroll_disable*/
        data[8 * (10 + j) +: 8] = inner[j];
        data[32 * (4 + j) +: 32] = stray_pointer(j + 2);
        stray_keys.push_back(set_key_byte(set_key_byte(key, 0, bytes[2]), 1, inner[j]));
      end
      put_line(onchip_line(70), data);
      return {KIND_NODE256, onchip_line(0)};
    endfunction

    static task automatic stray_round();
      logic [31:0] root;
      cfg_region = random_region();
      clear_images();
      root = build_stray_tree();
      load_image();
      configure(root, cfg_region, all_lanes);
      for (int i = 0; i < 12 * stray_keys.size(); i++)
        offer(stray_keys[i % stray_keys.size()]);
      wait_idle("pointers into no region");
    endtask

    // random trees
    static task automatic test_random();
      logic [31:0] root;
      logic [7:0] lanes_on;
      axi_latency_min = 1;
      axi_latency_max = 40;
      ar_ready_rate = 60;
      r_valid_rate = 70;
      result_rate = 85;
      lookup_rate = 90;
      for (int round = 0; round < 3; round++) begin
        /*verilator unroll_disable*/
        lanes_on = round == 1 ? 8'($urandom) & all_lanes : all_lanes;
        if (lanes_on == 8'd0)
          lanes_on = all_lanes;
        random_tree_setup(100 + random_below(60), 20 + 15 * round, 12, 25, lanes_on, root);
        offer_random(1500);
        cycles(500 + random_below(500));
        inject_stale();
        cycles(random_below(800));
        inject_stale();
        wait_idle("random");
        check_counters("random");
      end
      stray_round();
      check_counters("pointers into no region");
    endtask

    // AXI errors, backpressure, write-back pressure and stale beats
    static logic [127:0] offchip_root_keys [16];

    static function automatic logic [31:0] build_offchip_root_tree();
      logic [7:0] bytes [16];
      logic [255:0] data;
      logic [28:0] base;
      logic [28:0] leaf;
      logic [127:0] key;
      void'(distinct_bytes(16, bytes));
      key = random_key();
      void'(allocate(3, 1'b1, base));
      data = header_line(1, 16, key, 0);
      data[127:80] = '0;
      for (int j = 0; j < 16; j++)
        data[8 * (16 + j) +: 8] = bytes[j];
      put_line(base, data);
      put_line(base + 29'd1, '0);
      put_line(base + 29'd2, '0);
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        offchip_root_keys[j] = set_key_byte(key, 1, bytes[j]);
        void'(allocate(1, j % 2 == 0, leaf));
        put_line(leaf, leaf_line(offchip_root_keys[j], random_value()));
        put_word(base + 29'd1 + 29'(j / 8), j % 8, {KIND_LEAF, leaf});
      end
      return {KIND_NODE16, base};
    endfunction

    static task automatic test_axi();
      logic [31:0] root;
      region_t region;
      result_rate = 100;
      lookup_rate = 100;

      // error responses, random latency and out-of-order beats
      axi_latency_min = 1;
      axi_latency_max = 80;
      ar_ready_rate = 50;
      r_valid_rate = 60;
      random_tree_setup(120, 60, 8, 80, all_lanes, root);
      offer_random(1000);
      wait_idle("axi errors");
      check_counters("axi errors");

      // long stalls of both channels under mixed traffic
      axi_latency_min = 5;
      axi_latency_max = 30;
      ar_ready_rate = 100;
      r_valid_rate = 100;
      offer_random(2500);
      for (int i = 0; i < 3; i++) begin
        /*verilator unroll_disable*/
        cycles(300);
        ar_block = 1'b1;
        cycles(2000);
        ar_block = 1'b0;
        cycles(300);
        r_block = 1'b1;
        cycles(2000);
        r_block = 1'b0;
      end
      wait_idle("axi stalls");

      // every context goes off chip on its first turn, in many lanes at once
      region = random_region();
      region.offchip_high = region.offchip_low + 29'd4095;
      cfg_region = region;
      clear_images();
      root = build_offchip_root_tree();
      load_image();
      configure(root, region, all_lanes);
      axi_latency_min = 1;
      axi_latency_max = 3;
      for (int i = 0; i < 2000; i++)
        offer(i % 9 == 0 ? random_key() : offchip_root_keys[random_below(16)]);
      wait_idle("write-back pressure");
      check_counters("write-back pressure");

      // core reset with reads outstanding, then a stale beat
      axi_latency_min = 100;
      axi_latency_max = 300;
      offer_random(600);
      for (int i = 0; i < 2000 && axi_outstanding == '0; i++)
        cycles(1);
      cycles(200);
      if (axi_outstanding == '0)
        fail("no AXI read outstanding before the core reset");
      lookup_queue.delete();
      core_reset(CORE_RESET_MIN + random_below(20));
      clear_counts();
      axi_defaults();
      for (int i = 0; i < 5000 && !axi_rready; i++)
        cycles(1);
      inject_stale();
      offer_random(800);
      wait_idle("after core reset");
      check_counters("after core reset");
      context_round();
      check_counters("context numbers");
      read_port_round();
      check_counters("store read port");
    endtask

    // The fetch unit and the scheduler take turns at the store's read port. Lookups at an off-chip
    // root leaf wait with their reads held back, then a stream of lookups at an on-chip root leaf
    // frees a lane slot in every cycle, so the scheduler asks for the store in every cycle, and the
    // off-chip lookups must still return while the stream lasts.
    static task automatic read_port_round();
      region_t region;
      logic [127:0] keys [2];
      logic [28:0] leaf;
      logic [63:0] start;
      int first;
      region = random_region();
      region.offchip_high = region.offchip_low + 29'd4095;
      cfg_region = region;
      clear_images();
      keys[0] = random_key();
      keys[1] = random_key();
      put_line(onchip_line(5), leaf_line(keys[0], random_value()));
      void'(allocate(1, 1'b1, leaf));
      put_line(leaf, leaf_line(keys[1], random_value()));
      load_image();
      configure({KIND_LEAF, leaf}, region, all_lanes);
      result_rate = 100;
      lookup_rate = 100;
      ar_ready_rate = 100;
      r_valid_rate = 100;
      axi_latency_min = 1;
      axi_latency_max = 4;

      // off-chip lookups, pending with their reads held back
      ar_block = 1'b1;
      for (int i = 0; i < 20; i++)
        lookup_queue.push_back('{forced: 1'b1, tag: 8'(200 + i), key: keys[1]});
      while (lookup_queue.size() > 0 || lookup_valid)
        @(negedge clk);
      set_root({KIND_LEAF, onchip_line(5)});

      // on-chip stream at one lookup per cycle, then the reads go
      for (int i = 0; i < 3000; i++)
        offer(keys[0]);
      cycles(100);
      ar_block = 1'b0;
      start = cycle;
      first = accepted;
      while (lookup_queue.size() > 0 && tag_busy[219:200] != '0)
        @(negedge clk);
      if (tag_busy[219:200] != '0)
        fail($sformatf("%0d off-chip lookups still waiting after %0d on-chip lookups were accepted", $countones(tag_busy[219:200]), accepted - first));
      else
        $display("store read port: 20 off-chip lookups returned %0d cycles into a stream, with %0d lookups accepted meanwhile", cycle - start, accepted - first);
      wait_idle("store read port");
      axi_defaults();
    endtask

    // context numbers: lowest free first, seen as axi_arid, and lookup_ready while one is free
    static task automatic context_round();
      region_t region;
      logic [7:0] bytes [16];
      logic [7:0] branch [4];
      logic [31:0] pointer [4];
      logic [127:0] key;
      logic [28:0] leaf;
      int first;
      int reads;
      region = random_region();
      region.offchip_high = region.offchip_low + 29'd4095;
      cfg_region = region;
      clear_images();
      key = random_key();
      void'(distinct_bytes(4, bytes));
      for (int j = 0; j < 4; j++) begin
        /*verilator unroll_disable*/
        branch[j] = bytes[j];
        context_keys[j] = set_key_byte(key, 0, bytes[j]);
        void'(allocate(1, j > 0, leaf));
        put_line(leaf, leaf_line(context_keys[j], random_value()));
        pointer[j] = {KIND_LEAF, leaf};
        context_lines[j] = j > 0 ? leaf : 29'd0;
      end
      onchip_build[0] = make_node4(0, 4, key, 0, branch, pointer);
      load_image();
      configure({KIND_NODE4, onchip_line(0)}, region, all_lanes);

      // every context in use: 0 to 31 and 40 to 63 wait for their lines, 32 to 39 for the result port
      result_rate = 0;
      lookup_rate = 100;
      ar_ready_rate = 100;
      r_block = 1'b1;
      context_free = '1;
      context_check = 1'b1;
      reads = reads_issued;
      for (int i = 0; i < 64; i++)
        offer(context_keys[i >= 32 && i < 40 ? 0 : 1 + i % 3]);
      while (lookup_queue.size() > 0 || lookup_valid || reads_issued < reads + 56)
        @(negedge clk);
      cycles(40);
      if (lookup_ready !== 1'b0)
        fail("lookup_ready high with 64 lookups in flight");

      // only 32 to 39 become free, and the next lookups take them in order
      first = results;
      result_rate = 100;
      wait_results(first + 8);
      result_rate = 0;
      cycles(10);
      ready_watch = 1'b1;
      for (int i = 0; i < 8; i++)
        offer(context_keys[i < 4 ? 0 : 1 + i % 3]);
      while (lookup_queue.size() > 0 || lookup_valid)
        @(negedge clk);
      ready_watch = 1'b0;
      while (reads_issued < reads + 60)
        @(negedge clk);
      cycles(10);
      context_check = 1'b0;
      r_block = 1'b0;
      result_rate = 100;
      wait_idle("context numbers");
      axi_defaults();
    endtask

    // node writes against lookups
    static logic [7:0]   member_byte [$];
    static logic [10:0]  member_line [$];
    static logic [127:0] member_key [$];
    static logic [127:0] former_keys [$];
    static logic [127:0] x_key;
    static logic [127:0] m_keys [8];
    static int           pool_next = 32;
    static int           writes_pushed = 0;

    static function automatic void push_write(input int number, input logic [255:0] data, input logic visible);
      write_queue.push_back('{visible: visible, addr: 11'(number), data: data});
      writes_pushed++;
    endfunction

    static task automatic wait_write_taken();
      int target;
      target = writes_pushed;
      while (writes_accepted < target)
        @(negedge clk);
    endtask

    static function automatic void node16_lines(input int area, output logic [255:0] lines [3]);
      logic [127:0] key;
      key = set_key_byte(random_key(), 0, 8'h10);
      lines[0] = header_line(0, member_byte.size(), key, 1);
      lines[0][127:80] = '0;
      lines[0][255:128] = random_line();
      lines[1] = '0;
      lines[2] = '0;
      foreach (member_byte[j]) begin
        /*verilator unroll_disable*/
        lines[0][8 * (16 + j) +: 8] = member_byte[j];
        lines[1 + j / 8][32 * (j % 8) +: 32] = {KIND_LEAF, onchip_line(int'(member_line[j]))};
      end
    endfunction

    static function automatic logic [255:0] writes_root_line(input int area, input logic [255:0] old);
      logic [255:0] data;
      data = old;
      data[32 * 4 +: 32] = {KIND_NODE16, onchip_line(8 + 3 * area)};
      return data;
    endfunction

    static function automatic logic [255:0] m_line(input logic [7:0] choice);
      logic [7:0] branch [4];
      logic [31:0] pointer [4];
      int slot;
      slot = 0;
      for (int j = 0; j < 8; j++)
        if (choice[j] && slot < 4) begin
          branch[slot] = get_key_byte(m_keys[j], 2);
          pointer[slot] = {KIND_LEAF, onchip_line(40 + j)};
          slot++;
        end
      for (int j = slot; j < 4; j++) begin
        /*verilator unroll_disable*/
        branch[j] = 8'($urandom);
        pointer[j] = '0;
      end
      return make_node4(1, slot, m_keys[0], 1, branch, pointer);
    endfunction

    static function automatic logic [127:0] writes_lookup_key();
      int roll;
      roll = random_below(100);
      if (roll < 45 && member_key.size() > 0)
        return member_key[random_below(member_key.size())];
      if (roll < 60 && former_keys.size() > 0)
        return former_keys[random_below(former_keys.size())];
      if (roll < 70)
        return x_key;
      if (roll < 90)
        return m_keys[random_below(8)];
      return set_key_byte(random_key(), 0, 8'h10);
    endfunction

    static logic writes_racing = 1'b0;

    static function automatic logic [7:0] free_member_byte();
      logic [7:0] value;
      logic taken;
      value = 8'($urandom);
      for (int i = 0; i < 256; i++) begin
        /*verilator unroll_disable*/
        taken = 1'b0;
        foreach (member_byte[j])
          if (member_byte[j] == value)
            taken = 1'b1;
        if (!taken)
          return value;
        value = value + 8'd1;
      end
      return value;
    endfunction

    static task automatic test_writes();
      region_t region;
      logic [255:0] lines [3];
      logic [255:0] root_data;
      logic [7:0] branch [4];
      logic [31:0] pointer [4];
      logic [7:0] value;
      logic [7:0] m_bytes [16];
      logic [37:0] x_value;
      int area;
      int retire [2];
      int remove;
      region = random_region();
      cfg_region = region;
      clear_images();

      // node16 members, leaf X and node4 M under a node4 root
      member_byte.delete();
      member_line.delete();
      member_key.delete();
      former_keys.delete();
      pool_next = 64;
      for (int j = 0; j < 5; j++) begin
        /*verilator unroll_disable*/
        value = free_member_byte();
        member_byte.push_back(value);
        member_line.push_back(11'(pool_next));
        member_key.push_back(set_key_byte(set_key_byte(random_key(), 0, 8'h10), 1, value));
        onchip_build[pool_next] = leaf_line(member_key[j], random_value());
        pool_next++;
      end
      node16_lines(0, lines);
      for (int k = 0; k < 3; k++)
        onchip_build[8 + k] = lines[k];
      x_key = set_key_byte(random_key(), 0, 8'h20);
      onchip_build[16] = leaf_line(x_key, random_value());
      void'(distinct_bytes(8, m_bytes));
      for (int j = 0; j < 8; j++) begin
        /*verilator unroll_disable*/
        m_keys[j] = set_key_byte(set_key_byte(set_key_byte(random_key(), 0, 8'h30), 1, 8'h77), 2, m_bytes[j]);
        onchip_build[40 + j] = leaf_line(m_keys[j], random_value());
      end
      onchip_build[17] = m_line(8'h0f);
      branch[0] = 8'h10;
      branch[1] = 8'h20;
      branch[2] = 8'h30;
      branch[3] = 8'h40;
      pointer[0] = {KIND_NODE16, onchip_line(8)};
      pointer[1] = {KIND_LEAF, onchip_line(16)};
      pointer[2] = {KIND_NODE4, onchip_line(17)};
      pointer[3] = {3'd7, 29'($urandom)};
      onchip_build[0] = make_node4(0, 3, random_key(), 0, branch, pointer);
      load_image();
      configure({KIND_NODE4, onchip_line(0)}, region, all_lanes);
      area = 0;
      retire[0] = 0;
      retire[1] = 0;
      result_rate = 90;
      lookup_rate = 100;
      write_rate = 100;

      // a write to a line, then a lookup accepted after it, sees the new line
      for (int i = 0; i < 20; i++) begin
        /*verilator unroll_disable*/
        x_value = random_value();
        push_write(16, leaf_line(x_key, x_value), 1'b1);
        wait_write_taken();
        offer(x_key);
        if (i % 4 == 0) begin
          offer(x_key);
          push_write(16, leaf_line(x_key, random_value()), 1'b1);
        end
        wait_idle("write then lookup");
      end

      // inserts by copy and one parent write, racing lookups, junk writes and in-place node4 writes
      writes_racing = 1'b1;
      fork
        begin
          while (writes_racing) begin
            if (lookup_queue.size() < 8)
              offer(writes_lookup_key());
            @(negedge clk);
          end
        end
        begin
          while (writes_racing) begin
            if (write_queue.size() < 2 && random_below(100) < 40)
              push_write(1024 + random_below(1024), random_line(), 1'b0);
            @(negedge clk);
          end
        end
        begin
          for (int step = 0; step < 60; step++) begin
            /*verilator unroll_disable*/
            cycles(random_below(60));
            if (step % 6 == 5) begin
              push_write(17, m_line(8'($urandom)), 1'b1);
              push_write(16, leaf_line(x_key, random_value()), 1'b1);
              continue;
            end
            if (member_byte.size() < 16) begin
              value = free_member_byte();
              member_byte.push_back(value);
              member_line.push_back(11'(pool_next));
              member_key.push_back(set_key_byte(set_key_byte(random_key(), 0, 8'h10), 1, value));
              push_write(pool_next, leaf_line(member_key[member_key.size() - 1], random_value()), 1'b0);
              pool_next++;
            end
            else begin
              for (int j = 0; j < 11; j++) begin
                /*verilator unroll_disable*/
                remove = random_below(member_byte.size());
                former_keys.push_back(member_key[remove]);
                member_byte.delete(remove);
                member_line.delete(remove);
                member_key.delete(remove);
              end
            end

            // the copy goes to the other area once every lookup that could still read it has returned
            while (oldest_outstanding() < retire[1 - area])
              @(negedge clk);
            node16_lines(1 - area, lines);
            for (int k = 0; k < 3; k++)
              push_write(8 + 3 * (1 - area) + k, lines[k], 1'b0);
            root_data = writes_root_line(1 - area, onchip_image[0]);
            push_write(0, root_data, 1'b1);
            wait_write_taken();
            retire[area] = accepted;
            area = 1 - area;
          end
          writes_racing = 1'b0;
        end
      join
      wait_idle("writes");
      check_counters("writes");
    endtask

    // configuration ring: registers, frames, lane enables
    static task automatic test_ring();
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] root;
      logic [7:0] lane_off;
      logic [5:0] address;
      logic [31:0] masks [6];
      masks[0] = 32'hFFFF_FFFF;
      masks[1] = 32'h0003_FFFF;
      masks[2] = 32'h1FFF_FFFF;
      masks[3] = 32'h1FFF_FFFF;
      masks[4] = 32'h0000_003F;
      masks[5] = 32'(all_lanes);
      ring_stall_rate = 30;

      // reset values
      ring_expect(REG_ROOT, 32'h0, "reset value");
      ring_expect(REG_ONCHIP_BASE, 32'h0, "reset value");
      ring_expect(REG_OFFCHIP_LOW, 32'h800, "reset value");
      ring_expect(REG_OFFCHIP_HIGH, 32'h1FFF_FFFF, "reset value");
      ring_expect(REG_AXI_HIGH, 32'h0, "reset value");
      ring_expect(REG_LANE_ENABLE, 32'(all_lanes), "reset value");
      ring_expect(REG_LANE_DRAINED, 32'h0, "reset value");
      ring_expect(REG_STALE_COUNT, 32'h0, "reset value");
      ring_expect(REG_BUS_ERROR_COUNT, 32'h0, "reset value");
      ring_expect(REG_FAULT_COUNT, 32'h0, "reset value");
      ring_expect(REG_STATUS, 32'h0, "reset value");
      ring_expect(6'h06, 32'h0, "unused address");
      ring_expect(6'h0f, 32'h0, "unused address");
      ring_expect(6'h15, 32'h0, "unused address");
      ring_expect(6'h3f, 32'h0, "unused address");

      // writes and reads of every writable register
      for (int i = 0; i < 3; i++)
        for (int r = 0; r < 6; r++) begin
          /*verilator unroll_disable*/
          value = i == 0 ? 32'hFFFF_FFFF : $urandom;
          ring_write(6'(r), value);
          ring_expect(6'(r), value & masks[r], "write and read back");
        end

      // read-only and unused addresses ignore writes
      ring_write(REG_LANE_DRAINED, 32'hFFFF_FFFF);
      ring_write(REG_STALE_COUNT, 32'hFFFF_FFFF);
      ring_write(REG_BUS_ERROR_COUNT, 32'hFFFF_FFFF);
      ring_write(REG_FAULT_COUNT, 32'hFFFF_FFFF);
      ring_write(REG_STATUS, 32'hFFFF_FFFF);
      ring_write(6'h07, 32'hFFFF_FFFF);
      ring_write(6'h2a, 32'hFFFF_FFFF);
      wait_transfer();
      ring_expect(REG_STALE_COUNT, 32'h0, "read-only register");
      ring_expect(REG_BUS_ERROR_COUNT, 32'h0, "read-only register");
      ring_expect(REG_FAULT_COUNT, 32'h0, "read-only register");
      ring_expect(REG_STATUS, 32'h0, "read-only register");
      ring_expect(6'h07, 32'h0, "unused address");
      ring_expect(6'h2a, 32'h0, "unused address");

      // pass-through frames and short frames leave the registers alone
      ring_write(REG_ROOT, 32'h1234_5678);
      ring_frame({2'b00, REG_ROOT}, 32'hDEAD_BEEF, 5, 1);
      ring_frame({2'b11, REG_ROOT}, 32'hDEAD_BEEF, 5, 1);
      ring_frame({2'b01, REG_ROOT}, 32'hDEAD_BEEF, 4, 1);
      ring_frame({2'b01, REG_ROOT}, 32'hDEAD_BEEF, 1, 1);
      ring_frame({2'b10, REG_ROOT}, 32'hDEAD_BEEF, 3, 1);
      ring_expect(REG_ROOT, 32'h1234_5678, "pass-through and short frames");

      // back-to-back frames: a write takes effect at its fifth byte
      ring_frame({2'b01, REG_AXI_HIGH}, 32'h0000_0015, 5, 0);
      ring_frame({2'b10, REG_AXI_HIGH}, 32'h0, 5, 0);
      ring_frame({2'b01, REG_AXI_HIGH}, 32'h0000_002a, 5, 1);
      ring_drain();
      if (ring_read_value !== 32'h15)
        fail($sformatf("read right after a write gives %h", ring_read_value));
      ring_expect(REG_AXI_HIGH, 32'h2a, "back-to-back write");
      wait_transfer();

      // a real tree, and one lane disabled and enabled again in mid-traffic
      random_tree_setup(120, 25, 8, 10, all_lanes, root);
      result_rate = 100;
      lookup_rate = 100;
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        offer_random(2500);
        cycles(300);
        lane_off = all_lanes & ~(8'd1 << lane);
        ring_write(REG_LANE_ENABLE, 32'(lane_off));
        data = '0;
        for (int i = 0; i < 200 && data[lane] == 1'b0; i++)
          ring_read(REG_LANE_DRAINED, data);
        if (data !== 32'(8'd1 << lane))
          fail($sformatf("LANE_DRAINED reads %h with lane %0d disabled in traffic", data, lane));
        if (lookup_queue.size() == 0)
          fail("traffic ended before the lane drained");
        ring_write(REG_LANE_ENABLE, 32'(all_lanes));
        wait_transfer();
        wait_copies();
        ring_expect(REG_LANE_DRAINED, 32'h0, "lane enabled again");
        wait_idle("lane enable");
      end

      // no lane enabled: lookups wait
      set_lanes(8'd0);
      wait_copies();
      ring_expect(REG_LANE_DRAINED, 32'(all_lanes), "every lane disabled");
      progress_exempt = 1'b1;
      offer(random_lookup_key());
      for (int i = 0; i < 400; i++) begin
        /*verilator unroll_disable*/
        @(negedge clk);
        if (lookup_ready !== 1'b0)
          fail("lookup_ready high with no lane enabled");
      end
      progress_exempt = 1'b0;
      last_progress = cycle;
      set_lanes(all_lanes);
      wait_idle("lanes enabled again");

      // every lane on one bank
      clear_images();
      build_bank_trees();
      load_image();
      set_root({KIND_NODE4, onchip_line(onchip_number(20, 6))});
      for (int i = 0; i < 400; i++)
        offer(chain_keys[6][random_below(16)]);
      wait_idle("bank conflicts");
      check_counters("ring");
      ring_stall_rate = 0;
    endtask

    // core reset alone
    static task automatic test_core_reset();
      logic [31:0] root;
      logic [7:0] lane_set;
      int first;
      int number;
      logic [255:0] data;
      logic [127:0] key;
      result_rate = 100;
      lookup_rate = 100;
      lane_set = all_lanes & ~8'd2;
      random_tree_setup(120, 30, 8, 10, lane_set, root);
      offer_random(400);
      wait_idle("before reset");

      // idle reset: a lookup and a node write wait from the first cycle after it
      for (number = 0; number < ONCHIP_LINES; number++)
        if (onchip_image[number][255:166] == '0 && onchip_image[number][127:0] != '0 && onchip_image[number][165:128] != '0)
          break;
      key = random_lookup_key();
      lookup_hold = 1'b1;
      offer(key);
      fork
        core_reset(CORE_RESET_MIN + random_below(40));
        begin
          cycles(8);
          lookup_hold = 1'b0;
        end
      join
      if (number < ONCHIP_LINES) begin
        data = onchip_image[number];
        data[165:128] = random_value();
        push_write(number, data, 1'b1);
      end
      // the configuration request crosses the core's reset synchronizer before the copy is taken
      while (core_reset_now)
        @(negedge clk);
      for (int i = 0; i < SYNC_DEPTH + 1; i++) begin
        /*verilator unroll_disable*/
        if (lookup_ready !== 1'b0)
          fail("lookup_ready high before the configuration came back");
        @(negedge clk);
      end
      wait_idle("after idle reset");
      if (number < ONCHIP_LINES)
        for (int i = 0; i < leaf_keys.size(); i++)
          offer(leaf_keys[i]);
      offer_random(400);
      wait_idle("after idle reset");
      check_counters("after idle reset");
      ring_expect(REG_LANE_DRAINED, 32'(all_lanes & ~lane_set), "drained after reset");

      // reset in mid-traffic with reads outstanding
      axi_latency_min = 40;
      axi_latency_max = 200;
      for (int round = 0; round < 3; round++) begin
        /*verilator unroll_disable*/
        offer_random(800);
        cycles(200 + random_below(600));
        wait_reads("mid-traffic core reset");
        lookup_queue.delete();
        core_reset(CORE_RESET_MIN + random_below(30));
        clear_counts();
        offer(random_lookup_key());
        cycles(200);
        if (round == 0)
          inject_stale();
        offer_random(400);
        wait_idle("after mid-traffic reset");
        check_counters("after mid-traffic reset");
      end
      axi_defaults();

      // reset from a random state with lanes idle and disabled
      for (int round = 0; round < 3; round++) begin
        /*verilator unroll_disable*/
        set_lanes(all_lanes);
        offer_random(1200);
        cycles(200);
        lane_set = 8'd1 << random_below(lanes);
        ring_write(REG_LANE_ENABLE, 32'(lane_set));
        cfg_lane_enable = lane_set;
        cycles(300 + random_below(400));
        lookup_queue.delete();
        core_reset(CORE_RESET_MIN + random_below(30));
        clear_counts();
        wait_idle("reset with lanes disabled");
        wait_transfer();
        wait_copies();
        ring_expect(REG_LANE_DRAINED, 32'(all_lanes & ~lane_set), "drained after reset");
        set_lanes(all_lanes);
        offer_random(800);
        wait_idle("all lanes after reset");
        check_counters("all lanes after reset");
      end
    endtask

    // ring reset alone
    static task automatic test_ring_reset();
      logic [31:0] root;
      result_rate = 100;
      lookup_rate = 95;
      ring_stall_rate = 30;
      random_tree_setup(120, 30, 8, 10, all_lanes, root);
      for (int round = 0; round < 3; round++) begin
        /*verilator unroll_disable*/
        offer_random(1500);
        cycles(300 + random_below(300));
        wait_reads("ring reset");

        // a reset in the middle of a write frame
        fork
          ring_write(REG_ROOT, $urandom);
          ring_reset(RING_RESET_MIN + random_below(4));
        join
        ring_after_reset();
        ring_expect(REG_ROOT, 32'h0, "first ring cycle after reset");
        ring_expect(REG_ONCHIP_BASE, 32'h0, "after ring reset");
        ring_expect(REG_OFFCHIP_LOW, 32'h800, "after ring reset");
        ring_expect(REG_OFFCHIP_HIGH, 32'h1FFF_FFFF, "after ring reset");
        ring_expect(REG_AXI_HIGH, 32'h0, "after ring reset");
        ring_expect(REG_LANE_ENABLE, 32'(all_lanes), "after ring reset");
        ring_expect(REG_STATUS, 32'h0, "no transfer after ring reset");
        if (lookup_queue.size() == 0)
          fail("traffic ended before the ring reset was checked");
        wait_idle("after ring reset");
        check_counters("after ring reset");

        // the configuration is written again
        configure(cfg_root, cfg_region, all_lanes);
        offer_random(300);
        wait_idle("after rewrite");
      end
      ring_stall_rate = 0;
    endtask

    // resets in test mode, minimum resets, together, and across a configuration transfer
    static logic [127:0] sweep_key;
    static logic [31:0]  sweep_roots [2];

    static function automatic void build_sweep_trees();
      sweep_key = random_key();
      onchip_build[200] = leaf_line(sweep_key, random_value());
      onchip_build[201] = leaf_line(sweep_key, random_value());
      sweep_roots[0] = {KIND_LEAF, onchip_line(200)};
      sweep_roots[1] = {KIND_LEAF, onchip_line(201)};
    endfunction

    // core ports in the cycle after rst_n changed in test mode
    static function automatic void expect_core_ports(input logic in_reset, input string what);
      if (in_reset && {lookup_ready, result_valid, node_wr_ready, axi_arvalid, axi_rready} !== 5'b00000)
        fail($sformatf("%s: lookup_ready %b result_valid %b node_wr_ready %b axi_arvalid %b axi_rready %b with rst_n low",
                       what, lookup_ready, result_valid, node_wr_ready, axi_arvalid, axi_rready));
      if (!in_reset && node_wr_ready !== 1'b1)
        fail($sformatf("%s: node_wr_ready low with rst_n high", what));
    endfunction

    // Test mode bypasses both reset synchronizers and the unit copies, so each domain is in reset
    // exactly while its pin is low. Through the synchronizers the ports would follow the pin two
    // or three cycles later, which every check below would see.
    static task automatic test_mode_resets();
      core_reset_request = 1'b1;
      cycles(8);
      test_mode_request = 1'b1;
      for (int i = 0; i < CORE_RESET_MIN; i++) begin
        /*verilator unroll_disable*/
        cycles(1);
        expect_core_ports(1'b1, "test mode entered in core reset");
      end

      // the core leaves reset and enters it again with the pin
      core_reset_request = 1'b0;
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        cycles(1);
        expect_core_ports(1'b0, "test mode, rst_n high");
      end
      core_reset_request = 1'b1;
      cycles(1);
      expect_core_ports(1'b1, "test mode, rst_n low again");

      // ring_in_ready is a register, so it follows the ring reset one ring_clk edge later
      @(negedge ring_clk);
      ring_reset_request = 1'b1;
      @(negedge ring_clk);
      for (int i = 0; i < RING_RESET_MIN; i++) begin
        /*verilator unroll_disable*/
        @(negedge ring_clk);
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
          fail($sformatf("test mode: ring_in_ready %b ring_out_valid %b with ring_rst_n low", ring_in_ready, ring_out_valid));
      end
      ring_reset_request = 1'b0;
      repeat (2) @(negedge ring_clk);
      if (ring_in_ready !== 1'b1)
        fail("test mode: ring_in_ready low one ring_clk edge after ring_rst_n rose");

      // back to functional mode while rst_n is still low, then a full core reset
      repeat (4) @(negedge ring_clk);
      test_mode_request = 1'b0;
      cycles(CORE_RESET_MIN);
      core_reset_request = 1'b0;
      cycles(4);
      wait_transfer();
    endtask

    static task automatic test_resets();
      logic [31:0] root;
      region_t region;
      int offset;
      result_rate = 100;
      lookup_rate = 100;
      test_mode_resets();
      random_tree_setup(100, 30, 8, 10, all_lanes, root);
      region = cfg_region;

      // minimum core reset, minimum ring reset, both together, from a random state
      offer_random(800);
      cycles(random_below(800));
      wait_reads("minimum core reset");
      lookup_queue.delete();
      core_reset(CORE_RESET_MIN);
      clear_counts();
      offer_random(400);
      wait_idle("minimum core reset");
      check_counters("minimum core reset");

      offer_random(800);
      cycles(random_below(800));
      wait_reads("minimum ring reset");
      ring_reset(RING_RESET_MIN);
      ring_after_reset();
      ring_expect(REG_ROOT, 32'h0, "minimum ring reset");
      wait_idle("minimum ring reset");
      configure(root, region, all_lanes);

      for (int round = 0; round < 3; round++) begin
        /*verilator unroll_disable*/
        offer_random(800);
        cycles(random_below(800));
        wait_reads("both resets");
        lookup_queue.delete();
        fork
          core_reset(CORE_RESET_MIN);
          // The ring reset must take effect before the core reset ends, or the ring could still send
          // the programmed configuration in answer to the core's resend request.
          begin
            cycles(random_below(20));
            ring_reset(RING_RESET_MIN);
          end
        join
        clear_counts();
        cfg_root = '0;
        cfg_region = '{onchip_base: 18'd0, offchip_low: 29'h800, offchip_high: 29'h1FFF_FFFF, axi_high: 6'd0};
        ring_after_reset();
        ring_expect(REG_ROOT, 32'h0, "both resets");
        offer(random_key());
        wait_idle("both resets, default configuration");
        configure(root, region, all_lanes);
        offer_random(300);
        wait_idle("both resets");
        check_counters("both resets");
      end

      // two leaves for one key, chosen by ROOT
      clear_images();
      cfg_region = region;
      build_sweep_trees();
      load_image();
      set_root(sweep_roots[0]);

      // core reset started in each core cycle of one transfer
      for (offset = 0; offset < 110; offset++) begin
        /*verilator unroll_disable*/
        ring_write(REG_ROOT, sweep_roots[(offset + 1) % 2]);
        cfg_root = sweep_roots[(offset + 1) % 2];
        cycles(offset);
        core_reset(CORE_RESET_MIN);
        offer(sweep_key);
        wait_idle("core reset in a transfer");
        set_root(sweep_roots[offset % 2]);
        offer(sweep_key);
        wait_idle("write after core reset in a transfer");
      end

      // ring reset started in each ring cycle of one transfer
      for (offset = 0; offset < 14; offset++) begin
        /*verilator unroll_disable*/
        alt_root = cfg_root;
        alt_valid = 1'b1;
        ring_write(REG_ROOT, sweep_roots[(offset + 1) % 2]);
        cfg_root = sweep_roots[(offset + 1) % 2];
        repeat (offset) @(negedge ring_clk);
        ring_reset(RING_RESET_MIN);
        ring_after_reset();
        ring_expect(REG_ROOT, 32'h0, "ring reset in a transfer");
        offer(sweep_key);
        wait_idle("ring reset in a transfer");
        alt_valid = 1'b0;
        configure(sweep_roots[offset % 2], region, all_lanes);
        offer(sweep_key);
        wait_idle("write after ring reset in a transfer");
      end
      check_counters("resets");
    endtask

    // cases written by the model's generator
    static logic [31:0]  case_config [6];
    static logic [135:0] case_lookups [16384];
    static logic [47:0]  case_expect [16384];
    static logic [31:0]  case_count [1];
    static string        case_files [6] = '{"config.hex", "onchip.hex", "offchip.hex", "lookups.hex", "expect.hex", "count.hex"};

    static task automatic run_case(input string name);
      string folder;
      int handle;
      int count;
      int mismatches;
      region_t region;
      outcome_t outcome;
      folder = {"tests/cases/", name, "/"};
      foreach (case_files[i]) begin
        /*verilator unroll_disable*/
        handle = $fopen({folder, case_files[i]}, "r");
        if (handle == 0) begin
          fail($sformatf("case file %s%s is missing", folder, case_files[i]));
          return;
        end
        $fclose(handle);
      end
      foreach (case_config[i])
        case_config[i] = 'x;
      case_count[0] = '0;
      $readmemh({folder, "count.hex"}, case_count);
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "onchip.hex"}, onchip_build);
      $readmemh({folder, "offchip.hex"}, offchip_image);
      count = int'(case_count[0]);
      if (count <= 0 || count > 16384) begin
        fail($sformatf("case %s: count %0d", name, count));
        return;
      end
      $readmemh({folder, "lookups.hex"}, case_lookups, 0, count - 1);
      $readmemh({folder, "expect.hex"}, case_expect, 0, count - 1);
      for (int n = 0; n < WINDOW_LINES; n++)
        offchip_error[n] = 2'd0;
      region.onchip_base = case_config[1][17:0];
      region.offchip_low = case_config[2][28:0];
      region.offchip_high = case_config[3][28:0];
      region.axi_high = case_config[4][5:0];
      cfg_region = region;
      cfg_root = case_config[0];
      for (int n = 0; n < ONCHIP_LINES; n++)
        onchip_image[n] = onchip_build[n];

      // the bench's reference against the model's expectation
      mismatches = 0;
      for (int i = 0; i < count; i++) begin
        /*verilator unroll_disable*/
        outcome = reference_walk(case_lookups[i][127:0], case_config[0], region);
        if ({8'h00, outcome} !== case_expect[i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("case %s lookup %0d key %h: bench reference gives status %0d value %h, model %h",
                           name, i, case_lookups[i][127:0], outcome.status, outcome.value, case_expect[i]));
        end
      end
      $display("case %s: %0d lookups, %0d reference mismatches", name, count, mismatches);

      load_image();
      configure(case_config[0], region, (case_config[5][7:0] & all_lanes) != 8'd0 ? case_config[5][7:0] & all_lanes : all_lanes);
      for (int i = 0; i < count; i++)
        lookup_queue.push_back('{forced: 1'b1, tag: case_lookups[i][135:128], key: case_lookups[i][127:0]});
      wait_idle({"case ", name});
      set_lanes(all_lanes);
    endtask

    static task automatic test_cases();
      string list;
      string name;
      result_rate = 90;
      lookup_rate = 100;
      axi_latency_min = 1;
      axi_latency_max = 30;
      if (!$value$plusargs("cases=%s", list)) begin
        fail("no +cases= list");
        return;
      end
      name = "";
      for (int i = 0; i <= list.len(); i++) begin
        /*verilator unroll_disable*/
        if (i == list.len() || list[i] == ",") begin
          if (name.len() > 0)
            run_case(name);
          name = "";
        end
        else
          name = {name, list.substr(i, i)};
      end
      check_counters("cases");
    endtask

    // every lane on one bank for a long stretch: each read wins the bank within LANES turns
    static task automatic test_fairness();
      int bound;
      clear_images();
      build_bank_trees();
      load_image();
      configure({KIND_NODE4, onchip_line(onchip_number(20, 2))}, cfg_region, all_lanes);
      result_rate = 100;
      lookup_rate = 100;
      latency_peak = '0;
      for (int i = 0; i < 3000; i++)
        offer(chain_keys[2][random_below(16)]);
      wait_idle("one bank for every lane");

      // Three reads of LANES turns each, behind at most 63 lookups of three lines that the bank
      // serves at one line per cycle, and 20 cycles of intake and result.
      bound = 3 * 64 + 3 * 10 * lanes + 20;
      $display("fairness: longest lookup %0d cycles, bound %0d, %0d lanes", latency_peak, bound, lanes);
      if (latency_peak > 64'(bound))
        fail($sformatf("a lookup took %0d cycles with every lane on one bank, above %0d at %0d lanes", latency_peak, bound, lanes));
    endtask

    // root replacement: a node16 and a node48 over the same keys, each with its own leaves
    static logic [127:0] switch_keys [16];
    static logic [7:0]   switch_bytes [16];
    static logic         switch_racing = 1'b0;

    static function automatic void switch_leaves(input int first);
      for (int j = 0; j < 16; j++)
        onchip_build[first + j] = leaf_line(switch_keys[j], random_value());
    endfunction

    static function automatic void switch_node16(input int base, input int leaves);
      logic [255:0] data;
      data = header_line(0, 16, switch_keys[0], 0);
      data[127:80] = '0;
      for (int j = 0; j < 16; j++)
        data[8 * (16 + j) +: 8] = switch_bytes[j];
      onchip_build[base] = data;
      onchip_build[base + 1] = '0;
      onchip_build[base + 2] = '0;
      for (int j = 0; j < 16; j++)
        onchip_build[base + 1 + j / 8][32 * (j % 8) +: 32] = {KIND_LEAF, onchip_line(leaves + j)};
    endfunction

    static function automatic void switch_node48(input int base, input int leaves);
      onchip_build[base] = header_line(0, 16, switch_keys[0], 0);
      for (int k = 1; k < 15; k++)
        onchip_build[base + k] = '0;
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        onchip_build[base + 1 + int'(switch_bytes[j][7:5])][8 * switch_bytes[j][4:0] +: 8] = 8'(j + 1);
        onchip_build[base + 9 + j / 8][32 * (j % 8) +: 32] = {KIND_LEAF, onchip_line(leaves + j)};
      end
    endfunction

    static task automatic push_build(input int first, input int count);
      for (int n = first; n < first + count; n++)
        push_write(n, onchip_build[n], 1'b0);
    endtask

    static task automatic push_junk(input int first, input int count);
      for (int n = first; n < first + count; n++)
        push_write(n, random_line(), 1'b0);
    endtask

    static task automatic test_root_change();
      logic [127:0] key;
      logic [31:0] roots [2];
      int bases [2];
      int leaves [2];
      int sizes [2];
      int area;
      int retire;
      key = random_key();
      void'(distinct_bytes(16, switch_bytes));
      for (int j = 0; j < 16; j++)
        switch_keys[j] = set_key_byte(random_key(), 0, switch_bytes[j]);
      bases[0] = 100;
      bases[1] = 120;
      leaves[0] = 300;
      leaves[1] = 340;
      sizes[0] = 3;
      sizes[1] = 15;
      roots[0] = {KIND_NODE16, onchip_line(bases[0])};
      roots[1] = {KIND_NODE48, onchip_line(bases[1])};
      clear_images();
      switch_leaves(leaves[0]);
      switch_node16(bases[0], leaves[0]);
      load_image();

      // One lane keeps lookups waiting for dispatch long after the STATUS read returns, so that a
      // lookup that still follows the old root would read the reused lines.
      configure(roots[0], cfg_region, 8'd1);
      result_rate = 100;
      lookup_rate = 100;
      write_rate = 100;
      area = 0;

      // lookups before, during and after each switch
      switch_racing = 1'b1;
      fork
        begin
          while (switch_racing) begin
            if (lookup_queue.size() < 8)
              offer(random_below(8) == 0 ? random_key() : switch_keys[random_below(16)]);
            @(negedge clk);
          end
        end
        begin
          for (int round = 0; round < 6; round++) begin
            /*verilator unroll_disable*/
            cycles(100 + random_below(200));

            // the new root and its leaves go into the free area
            switch_leaves(leaves[1 - area]);
            if (area == 0)
              switch_node48(bases[1], leaves[1]);
            else
              switch_node16(bases[0], leaves[0]);
            push_build(leaves[1 - area], 16);
            push_build(bases[1 - area], sizes[1 - area]);
            wait_write_taken();

            // ROOT through the ring, then STATUS until bit 0 is low
            alt_root = roots[area];
            alt_valid = 1'b1;
            cfg_root = roots[1 - area];
            ring_write(REG_ROOT, roots[1 - area]);
            wait_transfer();
            alt_valid = 1'b0;
            retire = accepted;

            // the old lines are reused once every earlier lookup has returned
            cycles(random_below(100));
            while (oldest_outstanding() < retire)
              @(negedge clk);
            push_junk(bases[area], sizes[area]);
            push_junk(leaves[area], 16);
            wait_write_taken();
            area = 1 - area;
          end
          cycles(300);
          switch_racing = 1'b0;
        end
      join
      wait_idle("root replacement");
      set_lanes(all_lanes);
    endtask

    // every lane disabled with lookups in flight, reads outstanding and the fetch buffer filling
    static logic lanes_off_watch = 1'b0;

    static task automatic test_lanes_off();
      logic [31:0] root;
      logic [31:0] data;
      logic [63:0] start;
      int stall;
      int reads;
      int early;
      int first_errors;
      result_rate = 100;
      lookup_rate = 100;
      random_tree_setup(120, 60, 4, 0, all_lanes, root);
      axi_latency_min = 150;
      axi_latency_max = 300;
      for (int round = 0; round < 2; round++) begin
        /*verilator unroll_disable*/
        offer_random(600);
        for (int i = 0; i < 3000 && $countones(axi_outstanding) < 10; i++)
          cycles(1);
        reads = $countones(axi_outstanding);
        first_errors = errors;
        ring_write(REG_LANE_ENABLE, 32'h0);
        wait_transfer();
        cfg_lane_enable = 8'd0;
        $display("lanes off: every lane disabled with %0d lookups in flight and %0d reads outstanding", outstanding, reads);

        // no lookup is taken, every accepted one returns, and the drained bits come last
        progress_exempt = 1'b1;
        lanes_off_watch = 1'b1;
        start = cycle;
        early = 0;
        fork
          begin
            stall = 0;
            while (lanes_off_watch) begin
              @(negedge clk);
              if (lookup_ready !== 1'b0)
                fail("lookup_ready high with every lane disabled");
              stall = axi_rvalid && !axi_rready ? stall + 1 : 0;
              if (stall == 2000)
                fail("axi_rready low for 2000 cycles with every lane disabled and a beat offered");
            end
          end
          begin
            while (outstanding > 0 && cycle - start < 20000) begin
              ring_read(REG_LANE_DRAINED, data);
              if (data == 32'(all_lanes) && outstanding > 0 && early == 0) begin
                early = 1;
                fail($sformatf("LANE_DRAINED reads %h with %0d lookups still in flight", data, outstanding));
              end
            end
            if (outstanding > 0)
              fail($sformatf("%0d lookups never returned with every lane disabled", outstanding));
            else
              $display("lanes off: every lookup returned %0d cycles after the lanes were disabled", cycle - start);
            lanes_off_watch = 1'b0;
          end
        join
        if (outstanding == 0) begin
          wait_copies();
          ring_expect(REG_LANE_DRAINED, 32'(all_lanes), "every lane disabled and empty");
        end
        progress_exempt = 1'b0;
        last_progress = cycle;
        set_lanes(all_lanes);
        wait_idle("lanes enabled after every lane was disabled");
        if (errors > first_errors)
          break;
      end
      axi_defaults();
      check_counters("lanes off");
    endtask

    // every lane sends contexts off chip in the same cycles, twice per lookup
    static logic [127:0] burst_keys [64];

    static function automatic logic [31:0] build_burst_tree();
      logic [7:0] bytes [16];
      logic [7:0] inner [16];
      logic [7:0] branch [4];
      logic [31:0] pointer [4];
      logic [255:0] data;
      logic [127:0] key;
      logic [127:0] child_key;
      logic [28:0] node;
      logic [28:0] leaf;
      key = random_key();
      void'(distinct_bytes(16, bytes));
      data = header_line(0, 16, key, 0);
      data[127:80] = '0;
      for (int j = 0; j < 16; j++)
        data[8 * (16 + j) +: 8] = bytes[j];
      put_line(onchip_line(0), data);
      put_line(onchip_line(1), '0);
      put_line(onchip_line(2), '0);
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        child_key = set_key_byte(key, 0, bytes[j]);
        void'(distinct_bytes(4, inner));
        void'(allocate(1, 1'b1, node));
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          burst_keys[4 * j + k] = set_key_byte(set_key_byte(random_key(), 0, bytes[j]), 1, inner[k]);
          void'(allocate(1, 1'b1, leaf));
          put_line(leaf, leaf_line(burst_keys[4 * j + k], random_value()));
          branch[k] = inner[k];
          pointer[k] = {KIND_LEAF, leaf};
        end
        put_line(node, make_node4(0, 4, child_key, 1, branch, pointer));
        put_word(onchip_line(1 + j / 8), j % 8, {KIND_NODE4, node});
      end
      return {KIND_NODE16, onchip_line(0)};
    endfunction

    static task automatic test_offchip_burst();
      region_t region;
      logic [31:0] root;
      region = random_region();
      region.offchip_high = region.offchip_low + 29'd4095;
      cfg_region = region;
      clear_images();
      root = build_burst_tree();
      load_image();
      configure(root, region, all_lanes);
      result_rate = 100;
      lookup_rate = 100;
      ar_ready_rate = 100;
      r_valid_rate = 100;
      axi_latency_min = 1;
      axi_latency_max = 4;
      for (int i = 0; i < 3000; i++)
        offer(burst_keys[random_below(64)]);
      wait_idle("off-chip bursts");
      axi_defaults();
      check_counters("off-chip bursts");
    endtask

    // a write frame whose first byte comes in the first ring cycle after ring_rst_n rises, held until
    // ring_in_ready takes it
    static task automatic test_ring_start();
      logic [31:0] value;
      int first_errors;
      for (int round = 0; round < 3; round++) begin
        /*verilator unroll_disable*/
        ring_stall_rate = 30 * round;
        value = {KIND_LEAF, 29'($urandom)};
        @(negedge ring_clk);
        ring_reset_request = 1'b1;
        repeat (RING_RESET_MIN + round) @(negedge ring_clk);

        // the frame is queued before the edge that raises ring_rst_n, so its first byte follows that edge
        ring_reset_request = 1'b0;
        ring_write(REG_ROOT, value);
        first_errors = errors;
        ring_expect(REG_ROOT, value, "write frame from the first ring cycle after ring_rst_n rises");
        wait_transfer();
        configure(cfg_root, cfg_region, all_lanes);
        if (errors > first_errors)
          break;
      end
      ring_stall_rate = 0;
    endtask

    // node writes accepted in the cycles before a core reset are kept
    static task automatic test_write_reset();
      logic [7:0] bytes [16];
      logic [127:0] keys [16];
      logic [127:0] key;
      logic [255:0] data;
      result_rate = 100;
      lookup_rate = 100;
      write_rate = 100;
      clear_images();
      key = random_key();
      void'(distinct_bytes(16, bytes));
      data = header_line(0, 16, key, 0);
      data[127:80] = '0;
      for (int j = 0; j < 16; j++)
        data[8 * (16 + j) +: 8] = bytes[j];
      onchip_build[600] = data;
      onchip_build[601] = '0;
      onchip_build[602] = '0;
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        keys[j] = set_key_byte(random_key(), 0, bytes[j]);
        onchip_build[610 + j] = leaf_line(keys[j], random_value());
        onchip_build[601 + j / 8][32 * (j % 8) +: 32] = {KIND_LEAF, onchip_line(610 + j)};
      end
      load_image();
      configure({KIND_NODE16, onchip_line(600)}, cfg_region, all_lanes);

      // the reset falls on a different write of the stream in each round
      for (int round = 0; round < 12; round++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++)
          push_write(610 + j, leaf_line(keys[j], random_value()), 1'b0);
        cycles(round);
        core_reset(CORE_RESET_MIN);
        clear_counts();
        wait_idle("node writes across a core reset");
        for (int j = 0; j < 16; j++)
          offer(keys[j]);
        wait_idle("lookups after a core reset");
      end
    endtask

    // bank fairness, root replacement, off-chip bursts, ring start, every lane off, writes across a reset
    static task automatic test_review();
      test_fairness();
      test_root_change();
      test_offchip_burst();
      test_ring_start();
      test_lanes_off();
      test_write_reset();
    endtask
