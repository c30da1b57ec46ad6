`timescale 1ns/1ps

// UNITS
localparam int ENTROPY = 0;
localparam int INTRA = 1;
localparam int VECTOR = 2;

// Macroblock kinds
localparam int I4X4 = 0;
localparam int I8X8 = 1;
localparam int I16X16 = 2;
localparam int PCM = 3;
localparam int P16X16 = 4;
localparam int P16X8 = 5;
localparam int P8X16 = 6;
localparam int P8X8 = 7;
localparam int P4X4 = 8;
localparam int DIRECT = 9;
localparam int SKIP = 10;

// Value styles
localparam int RANDOM_VALUES = 0;
localparam int BY_ADDRESS = 1;
localparam int BY_ROW = 2;
localparam int FIXED = 3;         // 40, or 40 modulo the field's range

// Transfers left out of a macroblock
localparam int SUMMARY_ONLY = 1;  // entropy sends no block word and no coefficients
localparam int LAST_ONLY = 2;     // intra sends one zero word with last set for an inter macroblock

// Request mixes
localparam int REALISTIC = 0;
localparam int DENSE = 1;
localparam int ABOVE_RIGHT = 2;

// Builds the descriptor stream and the transfers of the three units for each macroblock.
class mbaff_context_stimulus;

  bit reserved_noise = 1'b0;      // random reserved bits and idle data
  int request_mix = REALISTIC;
  int detach_pct = 0;             // macroblocks that end before their requests are taken
  int unit_stop[3] = '{1 << 30, 1 << 30, 1 << 30};

  // RANDOM NUMBERS

  logic [31:0] random_state = 32'h1;

  function int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function logic [63:0] random_bits();
    return {next_random(), next_random()};
  endfunction

  // PLAN

  logic [63:0] plan_pairs[$];
  int          plan_gap[$];
  int          plan_style[$];
  int          plan_kind[$];
  int          plan_lists[$];
  int          plan_pace[$];
  int          plan_direct[$];    // 8x8 regions in direct-predicted partitions
  int          plan_ref[$];       // reference index of every used list, or -1 for random
  int          plan_sparse[$];

  // Adds a picture in raster order; slice_pct starts extra slices, intra_pct and skip_pct pick kinds.
  function void add_picture(int width, int rows, bit bidirectional, int field_pct, int skip_pct, int intra_pct,
                            int slice_pct, int style);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < width; column++) begin
        logic [63:0] descriptor;
        bit field;

        descriptor = reserved_noise ? random_bits() : '0;
        descriptor[6:0] = 7'(column);
        descriptor[14:8] = 7'(row);
        descriptor[22:16] = 7'(width - 1);
        field = chance(field_pct);
        descriptor[24] = field;
        descriptor[25] = (row == 0 && column == 0) || chance(slice_pct);
        descriptor[26] = chance(skip_pct);
        descriptor[27] = chance(skip_pct);
        plan_pairs.push_back(descriptor);
        plan_gap.push_back(0);
        plan_style.push_back(style);

        for (int part = 0; part < 2; part++) begin
          int kind;
          int lists;

          if (descriptor[26 + part]) begin
            kind = SKIP;
            lists = bidirectional ? 3 : 1;
          end else if (chance(intra_pct)) begin
            kind = below(4);
            lists = 0;
          end else begin
            kind = P16X16 + below(bidirectional ? 6 : 5);
            lists = bidirectional ? 1 + below(3) : 1;
            if (kind == DIRECT)
              lists = 3;
          end
          plan_kind.push_back(kind);
          plan_lists.push_back(lists);
          plan_pace.push_back(0);
          plan_direct.push_back(bidirectional ? default_direct(plan_kind.size() - 1, kind) : 0);
          plan_ref.push_back(-1);
          plan_sparse.push_back(0);
        end
      end
    end
  endfunction

  // B_Direct_16x16 is direct throughout, and a B_8x8 gets a fixed mix of B_Direct_8x8 partitions.
  // The mix comes from the macroblock number so that the random stream is not disturbed.
  static function int default_direct(int mb, int kind);
    logic [31:0] mix;

    if (kind == DIRECT || kind == SKIP)
      return 4'hF;
    if (kind != P8X8)
      return 0;
    mix = 32'(mb) * 32'h9E3779B1;
    return int'(mix[31:28]);
  endfunction

  static function int region(int block);
    return (block / 8) * 2 + (block % 4) / 2;
  endfunction

  function bit direct_block(int mb, int block);
    return plan_direct[mb][region(block)];
  endfunction

  // Shapes one macroblock of the plan for a directed run.
  function void shape(int mb, int kind, int lists, int ref_index, int direct, int sparse);
    plan_kind[mb] = kind;
    plan_lists[mb] = lists;
    plan_ref[mb] = ref_index;
    plan_direct[mb] = direct;
    plan_sparse[mb] = sparse;
    plan_pairs[mb / 2][26 + mb % 2] = (kind == SKIP);
  endfunction

  function int pair_address(int pair);
    logic [63:0] descriptor;

    descriptor = plan_pairs[pair];
    return int'(descriptor[14:8]) * (int'(descriptor[22:16]) + 1) + int'(descriptor[6:0]);
  endfunction

  function int pair_row(int pair);
    logic [63:0] descriptor;

    descriptor = plan_pairs[pair];
    return int'(descriptor[14:8]);
  endfunction

  function bit plan_skipped(int mb);
    logic [63:0] descriptor;

    descriptor = plan_pairs[mb / 2];
    return descriptor[26 + mb % 2];
  endfunction

  // A value that follows the pair's address or row, so that a wrong neighbor shows.
  function int styled_value(int mb, int salt, int range, int fallback);
    case (plan_style[mb / 2])
      BY_ADDRESS: return (pair_address(mb / 2) * 64 + (mb % 2) * 32 + salt) % range;
      BY_ROW: return (pair_row(mb / 2) * 29 + (mb % 2) * 7 + salt * 3) % range;
      FIXED: return 40 % range;
      default: return fallback;
    endcase
  endfunction

  // UNIT SCRIPTS

  logic [15:0] entropy_requests[$];
  logic [95:0] entropy_writebacks[$];
  logic [7:0]  intra_requests[$];
  logic [31:0] intra_writebacks[$];
  logic [7:0]  vector_requests[$];
  logic [63:0] vector_writebacks[$];

  int unit_next[3] = '{0, 0, 0};
  int unit_loaded[3] = '{-1, -1, -1};
  bit unit_detached[3] = '{0, 0, 0};
  int entropy_tag = 0;

  function logic [5:0] random_ref(int lists, int list);
    if (!lists[list])
      return 6'h3F;
    if (reserved_noise && chance(10))
      return 6'(below(32));
    return 6'(below(4));
  endfunction

  function logic [5:0] planned_ref(int mb, int list, logic [5:0] drawn);
    if (plan_ref[mb] < 0)
      return drawn;
    return plan_lists[mb][list] ? 6'(plan_ref[mb]) : 6'h3F;
  endfunction

  function void load_entropy(int mb);
    int kind;
    int lists;
    logic [13:0] flags;

    kind = plan_kind[mb];
    lists = plan_lists[mb];

    // Requests
    if (request_mix == DENSE) begin
      for (int i = 0; i < 40; i++) begin
        logic [15:0] request;

        request = reserved_noise ? 16'(next_random()) : '0;
        request[3:0] = chance(50) ? {2'(below(4)), 2'b00} : 4'(below(16));
        request[5:4] = chance(75) ? 2'd0 : 2'(1 + below(3));
        if (!reserved_noise)
          request[7:6] = 2'b00;
        request[15:8] = 8'(entropy_tag++);
        entropy_requests.push_back(request);
      end
    end else begin
      for (int block = 0; block < 16; block++) begin
        logic [15:0] request;

        request = reserved_noise ? 16'(next_random()) : '0;
        request[1:0] = 2'(block % 4);
        request[3:2] = 2'(block / 4);
        request[5:4] = 2'd0;
        request[15:8] = 8'(entropy_tag++);
        entropy_requests.push_back(request);
      end
      for (int component = 1; component < 3; component++) begin
        for (int block = 0; block < 4; block++) begin
          logic [15:0] request;

          request = reserved_noise ? 16'(next_random()) : '0;
          request[0] = block[0];
          request[2] = block[1];
          request[5:4] = (component == 2 && reserved_noise && chance(50)) ? 2'd3 : 2'(component);
          request[15:8] = 8'(entropy_tag++);
          entropy_requests.push_back(request);
        end
      end
    end

    // Block words
    for (int block = 0; block < 16; block++) begin
      logic [95:0] word;

      if (plan_sparse[mb][0])
        break;
      if (reserved_noise && chance(15))
        continue;
      word = reserved_noise ? 96'({random_bits(), random_bits()}) : '0;
      word[95] = 1'b0;
      word[3:0] = 4'(block);
      for (int i = 0; i < 4; i++) begin
        int fallback;

        fallback = chance(5) ? 127 : (reserved_noise ? below(128) : below(24));
        word[4 + 7 * i +: 7] = (kind <= PCM) ? 7'd0 : 7'(styled_value(mb, block * 4 + i, 128, fallback));
      end
      word[36:32] = 5'(styled_value(mb, block, 17, below(17)));
      word[42:37] = planned_ref(mb, 0, random_ref(lists, 0));
      word[48:43] = planned_ref(mb, 1, random_ref(lists, 1));

      // A direct block has no reference index in the syntax, so the entropy unit writes 0
      word[49] = direct_block(mb, block);
      if (word[49])
        word[48:37] = '0;
      entropy_writebacks.push_back(word);
      if (reserved_noise && chance(10))
        entropy_writebacks.push_back(word ^ (96'(random_bits()) & 96'h0_0000_0001_FFFF_FFF0));
    end

    // Summary
    flags = '0;
    if (kind <= PCM) begin
      flags[0] = 1'b1;
      flags[1] = (kind == I16X16);
      flags[2] = (kind == PCM);
      flags[3] = (kind == I8X8);
      flags[5:4] = 2'(below(4));
    end else begin
      flags[3] = (kind >= P8X8) ? 1'b0 : chance(50);
      flags[12] = (kind == DIRECT);
    end
    flags[9:6] = 4'(below(16));
    flags[11:10] = 2'(below(3));
    flags[13] = chance(50);
    if (reserved_noise && chance(20))
      flags = 14'(next_random());
    begin
      logic [95:0] word;

      word = reserved_noise ? 96'({random_bits(), random_bits()}) : '0;
      word[95] = 1'b1;
      word[13:0] = flags;
      word[16:14] = 3'(below(8));
      for (int i = 0; i < 8; i++)
        word[17 + 5 * i +: 5] = 5'(styled_value(mb, 40 + i, 17, below(17)));
      if (plan_sparse[mb][0])
        word[56:14] = '0;
      entropy_writebacks.push_back(word);
    end
  endfunction

  function logic [7:0] partition_request(int x, int y, int w, int list);
    logic [7:0] request;

    request = reserved_noise ? 8'(next_random()) : '0;
    request[1:0] = 2'(x);
    request[3:2] = 2'(y);
    request[5:4] = 2'(w - 1);
    request[6] = list[0];
    return request;
  endfunction

  function void add_partitions(ref logic [7:0] requests[$], input int kind, input int list);
    case (kind)
      P16X16, DIRECT, SKIP: requests.push_back(partition_request(0, 0, 4, list));
      P16X8: begin
        requests.push_back(partition_request(0, 0, 4, list));
        requests.push_back(partition_request(0, 2, 4, list));
      end
      P8X16: begin
        requests.push_back(partition_request(0, 0, 2, list));
        requests.push_back(partition_request(2, 0, 2, list));
      end
      P8X8, I8X8: begin
        for (int i = 0; i < 4; i++)
          requests.push_back(partition_request((i % 2) * 2, (i / 2) * 2, 2, list));
      end
      P4X4, I4X4: begin
        for (int i = 0; i < 16; i++)
          requests.push_back(partition_request(i % 4, i / 4, 1, list));
      end
      default: requests.push_back(partition_request(0, 0, 4, list));
    endcase
  endfunction

  function void add_dense(ref logic [7:0] requests[$], input int count, input bit two_lists);
    for (int i = 0; i < count; i++) begin
      int w;

      w = 1 + below(4);
      requests.push_back(partition_request(below(5 - w), below(4), w, two_lists ? below(2) : 0));
    end
  endfunction

  function void add_above_right(ref logic [7:0] requests[$], input int lists);
    for (int list = 0; list < 2; list++) begin
      if (lists != 0 && !lists[list])
        continue;
      requests.push_back(partition_request(3, 0, 1, list));
      requests.push_back(partition_request(2, 0, 2, list));
      requests.push_back(partition_request(1, 0, 3, list));
      requests.push_back(partition_request(0, 0, 4, list));
    end
  endfunction

  function void load_intra(int mb);
    int kind;
    int rows[$];

    kind = plan_kind[mb];
    if (request_mix == DENSE)
      add_dense(intra_requests, 40, 1'b0);
    else if (kind <= PCM)
      add_partitions(intra_requests, kind, reserved_noise ? below(2) : 0);
    else if (chance(50))
      intra_requests.push_back(partition_request(0, 0, 4, 0));
    if (request_mix == ABOVE_RIGHT)
      add_above_right(intra_requests, 1);

    rows = '{0, 1, 2, 3};
    if (plan_sparse[mb][1] && kind > PCM) begin
      logic [31:0] word;

      word = '0;
      word[17:16] = 2'(mb % 4);
      word[18] = 1'b1;
      intra_writebacks.push_back(word);
      return;
    end
    if (reserved_noise) begin
      if (chance(15))
        rows = '{below(4)};
      else if (chance(30))
        rows = '{below(4), below(4), 3, below(4)};
    end
    foreach (rows[i]) begin
      logic [31:0] word;

      word = reserved_noise ? next_random() : '0;
      for (int x = 0; x < 4; x++) begin
        int fallback;

        if (reserved_noise)
          fallback = below(16);
        else if (kind == I4X4 || kind == I8X8)
          fallback = below(9);
        else
          fallback = 2;
        word[4 * x +: 4] = 4'(styled_value(mb, rows[i] * 4 + x, 9, fallback));
        if (plan_style[mb / 2] == FIXED && kind > PCM)
          word[4 * x +: 4] = '0;
      end
      word[17:16] = 2'(rows[i]);
      word[18] = (i == rows.size() - 1);
      intra_writebacks.push_back(word);
    end
  endfunction

  function void load_vector(int mb);
    int kind;
    int lists;
    int region[16];
    logic [1:0][13:0] mvx[4];
    logic [1:0][11:0] mvy[4];
    logic [1:0][5:0]  refs[4];

    kind = plan_kind[mb];
    lists = plan_lists[mb];
    if (request_mix == DENSE) begin
      add_dense(vector_requests, 40, 1'b1);
    end else if (kind > PCM) begin
      for (int list = 0; list < 2; list++)
        if (lists[list])
          add_partitions(vector_requests, kind, list);
    end else if (reserved_noise && chance(50)) begin
      vector_requests.push_back(partition_request(0, 0, 4, below(2)));
    end
    if (request_mix == ABOVE_RIGHT)
      add_above_right(vector_requests, lists);

    // One motion per 8x8 region, or per block for random values
    for (int i = 0; i < 4; i++)
      for (int list = 0; list < 2; list++) begin
        mvx[i][list] = 14'(int'(below(512)) - 256);
        mvy[i][list] = 12'(int'(below(256)) - 128);
        refs[i][list] = planned_ref(mb, list, random_ref(lists, list));
      end
    for (int block = 0; block < 16; block++)
      region[block] = (kind == P16X16 || kind == DIRECT || kind == SKIP) ? 0 :
                      (kind == P16X8) ? (block / 8) * 2 :
                      (kind == P8X16) ? (block % 4) / 2 : (block / 8) * 2 + (block % 4) / 2;

    for (int block = 0; block < 16; block++) begin
      logic [63:0] word;

      for (int list = 0; list < 2; list++) begin
        logic [13:0] x;
        logic [11:0] y;
        logic [5:0]  index;

        x = mvx[region[block]][list];
        y = mvy[region[block]][list];
        index = refs[region[block]][list];
        if (reserved_noise || kind == P4X4) begin
          x = 14'(next_random());
          y = 12'(next_random());
        end
        if (plan_style[mb / 2] != RANDOM_VALUES) begin
          x = 14'(styled_value(mb, block * 2 + list, 8192, 0) - 4096);
          y = 12'(styled_value(mb, block * 2 + list + 1, 2048, 0) - 1024);
        end
        if (!lists[list] && !reserved_noise) begin
          x = '0;
          y = '0;
        end
        word[32 * list +: 14] = x;
        word[32 * list + 14 +: 12] = y;
        word[32 * list + 26 +: 6] = index;
      end
      vector_writebacks.push_back(word);
    end
  endfunction

  function void load_units();
    int last;

    last = 2 * plan_pairs.size();

    if (entropy_writebacks.size() == 0) begin
      while (unit_next[ENTROPY] < last && plan_skipped(unit_next[ENTROPY]))
        unit_next[ENTROPY]++;
      if (unit_next[ENTROPY] < last && unit_next[ENTROPY] < unit_stop[ENTROPY]) begin
        unit_loaded[ENTROPY] = unit_next[ENTROPY];
        unit_detached[ENTROPY] = chance(detach_pct) && unit_next[ENTROPY] < last - 4;
        load_entropy(unit_next[ENTROPY]);
        unit_next[ENTROPY]++;
      end
    end

    if (intra_writebacks.size() == 0 && unit_next[INTRA] < last && unit_next[INTRA] < unit_stop[INTRA]) begin
      unit_loaded[INTRA] = unit_next[INTRA];
      unit_detached[INTRA] = chance(detach_pct) && unit_next[INTRA] < last - 4;
      load_intra(unit_next[INTRA]);
      unit_next[INTRA]++;
    end

    if (vector_writebacks.size() == 0 && unit_next[VECTOR] < last && unit_next[VECTOR] < unit_stop[VECTOR]) begin
      unit_loaded[VECTOR] = unit_next[VECTOR];
      unit_detached[VECTOR] = chance(detach_pct) && unit_next[VECTOR] < last - 4;
      load_vector(unit_next[VECTOR]);
      unit_next[VECTOR]++;
    end
  endfunction

  function bit units_idle();
    int last;

    last = 2 * plan_pairs.size();
    return entropy_requests.size() == 0 && entropy_writebacks.size() == 0 &&
           intra_requests.size() == 0 && intra_writebacks.size() == 0 &&
           vector_requests.size() == 0 && vector_writebacks.size() == 0 &&
           unit_next[INTRA] >= last && unit_next[VECTOR] >= last;
  endfunction

  // The word that ends a macroblock waits for the macroblock's requests unless detached.
  function bit writeback_available(int unit, bit forced);
    int words;
    int requests;

    case (unit)
      ENTROPY: begin
        words = entropy_writebacks.size();
        requests = entropy_requests.size();
      end
      INTRA: begin
        words = intra_writebacks.size();
        requests = intra_requests.size();
      end
      default: begin
        words = vector_writebacks.size();
        requests = vector_requests.size();
      end
    endcase
    return words > 1 || (words == 1 && (requests == 0 || unit_detached[unit] || forced));
  endfunction

  function logic [95:0] idle_data();
    return reserved_noise ? 96'({random_bits(), random_bits()}) : '0;
  endfunction

  function void seed(int value);
    random_state = 32'h9E3779B9 ^ (32'(value) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function void clear();
    entropy_requests.delete();
    entropy_writebacks.delete();
    intra_requests.delete();
    intra_writebacks.delete();
    vector_requests.delete();
    vector_writebacks.delete();
    plan_pairs.delete();
    plan_gap.delete();
    plan_style.delete();
    plan_kind.delete();
    plan_lists.delete();
    plan_pace.delete();
    plan_direct.delete();
    plan_ref.delete();
    plan_sparse.delete();
    unit_next = '{0, 0, 0};
    unit_loaded = '{-1, -1, -1};
  endfunction

endclass

module mbaff_context_tb;
  import mbaff_context_model_pkg::*;

  // CLOCKS AND RESETS

  real  period_ns = 7.8;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (clk)
        axi_aclk = !axi_aclk;
    end
  end

  // DUT

  logic         pair_valid = 1'b0;
  logic         pair_ready;
  logic [63:0]  pair_data = '0;
  logic         entropy_req_valid = 1'b0;
  logic         entropy_req_ready;
  logic [15:0]  entropy_req_data = '0;
  logic         entropy_rsp_valid;
  logic         entropy_rsp_ready = 1'b0;
  logic [127:0] entropy_rsp_data;
  logic         entropy_wb_valid = 1'b0;
  logic         entropy_wb_ready;
  logic [95:0]  entropy_wb_data = '0;
  logic         intra_req_valid = 1'b0;
  logic         intra_req_ready;
  logic [7:0]   intra_req_data = '0;
  logic         intra_rsp_valid;
  logic         intra_rsp_ready = 1'b0;
  logic [47:0]  intra_rsp_data;
  logic         intra_wb_valid = 1'b0;
  logic         intra_wb_ready;
  logic [31:0]  intra_wb_data = '0;
  logic         vector_req_valid = 1'b0;
  logic         vector_req_ready;
  logic [7:0]   vector_req_data = '0;
  logic         vector_rsp_valid;
  logic         vector_rsp_ready = 1'b0;
  logic [191:0] vector_rsp_data;
  logic         vector_wb_valid = 1'b0;
  logic         vector_wb_ready;
  logic [63:0]  vector_wb_data = '0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mbaff_context dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .entropy_req_valid (entropy_req_valid),
    .entropy_req_ready (entropy_req_ready),
    .entropy_req_data  (entropy_req_data),
    .entropy_rsp_valid (entropy_rsp_valid),
    .entropy_rsp_ready (entropy_rsp_ready),
    .entropy_rsp_data  (entropy_rsp_data),
    .entropy_wb_valid  (entropy_wb_valid),
    .entropy_wb_ready  (entropy_wb_ready),
    .entropy_wb_data   (entropy_wb_data),
    .intra_req_valid   (intra_req_valid),
    .intra_req_ready   (intra_req_ready),
    .intra_req_data    (intra_req_data),
    .intra_rsp_valid   (intra_rsp_valid),
    .intra_rsp_ready   (intra_rsp_ready),
    .intra_rsp_data    (intra_rsp_data),
    .intra_wb_valid    (intra_wb_valid),
    .intra_wb_ready    (intra_wb_ready),
    .intra_wb_data     (intra_wb_data),
    .vector_req_valid  (vector_req_valid),
    .vector_req_ready  (vector_req_ready),
    .vector_req_data   (vector_req_data),
    .vector_rsp_valid  (vector_rsp_valid),
    .vector_rsp_ready  (vector_rsp_ready),
    .vector_rsp_data   (vector_rsp_data),
    .vector_wb_valid   (vector_wb_valid),
    .vector_wb_ready   (vector_wb_ready),
    .vector_wb_data    (vector_wb_data),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CONSTANTS

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SCRATCH = 12'h00C;
  localparam logic [11:0] RETIRED = 12'h010;
  localparam logic [11:0] MAX_INTERVAL = 12'h014;
  localparam logic [11:0] PARAMS = 12'h018;
  localparam logic [11:0] REVISION = 12'h01C;

  localparam logic [31:0] REVISION_VALUE = 32'h00000011;   // major 1, minor 1

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ERRORS

  int     error_count = 0;
  longint cycle = 0;
  longint first_error_cycle = 0;

  function automatic void fail(string text);
    if (error_count < 8)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (error_count == 0)
      first_error_cycle = cycle;
    error_count++;
  endfunction

  // TEST SETTINGS

  string test_name = "workload";
  int    seed = 1;
  int    pairs_parameter = 2;

  int request_gap_pct = 0;
  int writeback_gap_pct = 0;
  int response_stall_pct = 0;
  int descriptor_gap_pct = 0;
  bit response_hold[3] = '{0, 0, 0};
  bit detach_force[3] = '{0, 0, 0};
  bit manual = 1'b0;              // the run drives the unit ports itself

  int     quiet_limit = 3000;
  int     retire_limit = 3000;
  longint cycle_limit = 400000;

  // CORE STATE

  typedef struct packed {
    logic [191:0] data;
    logic [15:0]  request;
    int           macroblock;
    longint       accepted;
    longint       due;
  } expected_response;

  mbaff_context_model    model = new();
  mbaff_context_stimulus stimulus = new();
  expected_response entropy_expected[$];
  expected_response intra_expected[$];
  expected_response vector_expected[$];

  int     entropy_pause = 0;
  int     descriptor_next = 0;
  int     descriptor_pause = 0;
  int     descriptors_accepted = 0;
  bit     descriptor_blocked = 1'b0;
  bit     core_reset_sampled = 1'b0;
  int     ready_run[3] = '{0, 0, 0};
  int     started[3] = '{-1, -1, -1};

  longint last_transfer_cycle = 0;
  longint last_retire_cycle = 0;
  longint retire_watch_cycle = 0;
  longint retire_count = 0;
  longint interval_max = 0;
  longint interval_max_after_clear = 0;
  longint interval_spanning_clear = 0;
  bit     clear_pending = 1'b0;
  int     picture_first_pair = 0;
  longint picture_interval_max = 0;

  int     ordering_bins[3][3][3];   // write-back port, request port, cycles apart
  int     back_to_back = 0;
  bit     writeback_fired[3][3];
  int     previous_records[$];

  function automatic void clear_core_state();
    model.reset();
    entropy_expected.delete();
    intra_expected.delete();
    vector_expected.delete();
    stimulus.clear();
    started = '{-1, -1, -1};
    entropy_pause = 0;
    descriptor_next = 0;
    descriptor_pause = 0;
    descriptors_accepted = 0;
    retire_count = 0;
    interval_max = 0;
    interval_max_after_clear = 0;
    interval_spanning_clear = 0;
    clear_pending = 1'b0;
    picture_first_pair = 0;
    previous_records.delete();
  endfunction

  function automatic bit stream_done();
    return descriptor_next >= stimulus.plan_pairs.size() && model.retired >= stimulus.plan_pairs.size() &&
           (manual || stimulus.units_idle()) && entropy_expected.size() == 0 && intra_expected.size() == 0 &&
           vector_expected.size() == 0;
  endfunction

  // RESPONSE CHECKS

  function automatic void check_response(ref expected_response queue[$], input string name, input bit valid,
                                         input bit ready, input logic [191:0] data);
    expected_response head;

    if (valid && ready) begin
      if (queue.size() == 0) begin
        fail($sformatf("%s response with no request outstanding", name));
      end else begin
        head = queue.pop_front();
        if (data !== head.data)
          fail($sformatf("%s response to request %h of the %s (accepted in cycle %0d): %s", name, head.request,
                         model.describe(head.macroblock), head.accepted, difference(name, head.data, data)));
        if (head.due >= 0 && cycle != head.due)
          fail($sformatf("%s response to the request accepted in cycle %0d came in cycle %0d, not %0d",
                         name, head.accepted, cycle, head.due));
      end
    end

    // A stall at any edge makes later response times unknown
    if (!ready) begin
      foreach (queue[i])
        queue[i].due = -1;
    end else if (queue.size() > 0 && queue[0].due >= 0 && queue[0].due <= cycle) begin
      fail($sformatf("%s response to the request accepted in cycle %0d was not valid in cycle %0d",
                     name, queue[0].accepted, queue[0].due));
      queue[0].due = -1;
    end
  endfunction

  // Neighbor fields that differ
  function automatic string difference(string name, logic [191:0] expected, logic [191:0] got);
    string text;
    string letters;
    int width;
    int count;

    width = (name == "entropy") ? 60 : (name == "intra") ? 12 : 48;
    count = (name == "entropy") ? 2 : 4;
    letters = "ABCD";
    text = "";
    for (int i = 0; i < count; i++) begin
      logic [59:0] want;
      logic [59:0] have;

      want = 60'((expected >> (width * i)) & ((192'(1) << width) - 1));
      have = 60'((got >> (width * i)) & ((192'(1) << width) - 1));
      if (want !== have)
        text = {text, $sformatf(" %s expected %h got %h", letters.substr(i, i), want, have)};
    end
    if (name == "entropy" && expected[127:120] !== got[127:120])
      text = {text, $sformatf(" tag expected %h got %h", expected[127:120], got[127:120])};
    return text;
  endfunction

  function automatic void expect_response(ref expected_response queue[$], input logic [191:0] data,
                                          input logic [15:0] request, input int mb);
    expected_response entry;

    entry.data = data;
    entry.request = request;
    entry.macroblock = mb;
    entry.accepted = cycle;
    if (queue.size() == 0)
      entry.due = cycle + 3;
    else if (queue[queue.size() - 1].due >= 0)
      entry.due = (queue[queue.size() - 1].due + 1 > cycle + 3) ? queue[queue.size() - 1].due + 1 : cycle + 3;
    else
      entry.due = -1;
    queue.push_back(entry);
  endfunction

  // A port that has taken a transfer of its current macroblock has that macroblock; it then takes
  // every write-back, and every request once the response channel has been ready for six cycles.
  function automatic void check_ready(int unit, string name, int current, bit request_valid, bit request_ready,
                                      bit writeback_valid, bit writeback_ready, bit response_ready);
    ready_run[unit] = response_ready ? ready_run[unit] + 1 : 0;

    // A unit without a current macroblock sees both readys low
    if (current < 0 && request_ready)
      fail($sformatf("%s request ready with no current macroblock", name));
    if (current < 0 && writeback_ready)
      fail($sformatf("%s write-back ready with no current macroblock", name));
    if (current < 0 || started[unit] != current)
      return;
    if (writeback_valid && !writeback_ready)
      fail($sformatf("%s write-back held off during macroblock %0d", name, current));
    if (request_valid && !request_ready && ready_run[unit] > 6)
      fail($sformatf("%s request held off during macroblock %0d with the response channel ready", name, current));
  endfunction

  // CORE CYCLE

  function automatic void retire(int count);
    for (int i = 0; i < count; i++) begin
      if (retire_count > 0) begin
        longint interval;

        interval = cycle - last_retire_cycle;
        if (interval > interval_max)
          interval_max = interval;
        if (clear_pending) begin
          interval_spanning_clear = interval;
          clear_pending = 1'b0;
        end else if (interval > interval_max_after_clear) begin
          interval_max_after_clear = interval;
        end
        if (model.retired - count + i > picture_first_pair && interval > picture_interval_max)
          picture_interval_max = interval;
      end
      retire_count++;
      last_retire_cycle = cycle;
      retire_watch_cycle = cycle;
    end
  endfunction

  function automatic void record_ordering(bit writeback_now[3], int records_now[$], bit request_now[3]);
    for (int p = 0; p < 3; p++)
      writeback_fired[0][p] = writeback_now[p];
    for (int q = 0; q < 3; q++)
      if (request_now[q])
        for (int p = 0; p < 3; p++)
          for (int d = 0; d < 3; d++)
            if (writeback_fired[d][p])
              ordering_bins[p][q][d]++;
    foreach (records_now[i])
      foreach (previous_records[j])
        if (records_now[i] != previous_records[j]) begin
          back_to_back++;
          break;
        end
    previous_records = records_now;
    for (int d = 2; d > 0; d--)
      for (int p = 0; p < 3; p++)
        writeback_fired[d][p] = writeback_fired[d - 1][p];
  endfunction

  function automatic void process_core(bit pair_fire, bit entropy_request_fire, bit entropy_writeback_fire,
                                       bit intra_request_fire, bit intra_writeback_fire,
                                       bit vector_request_fire, bit vector_writeback_fire);
    bit writeback_now[3];
    bit request_now[3];
    int records_now[$];
    int count;

    model.begin_cycle();

    check_ready(ENTROPY, "entropy", model.entropy_current, entropy_req_valid, entropy_req_ready,
                entropy_wb_valid, entropy_wb_ready, entropy_rsp_ready);
    check_ready(INTRA, "intra", model.intra_current, intra_req_valid, intra_req_ready,
                intra_wb_valid, intra_wb_ready, intra_rsp_ready);
    check_ready(VECTOR, "vector", model.vector_current, vector_req_valid, vector_req_ready,
                vector_wb_valid, vector_wb_ready, vector_rsp_ready);

    // Write-backs
    if (entropy_writeback_fire) begin
      model.entropy_writeback(entropy_wb_data);
      records_now.push_back(model.entropy_current);
      started[ENTROPY] = model.entropy_current;
    end
    if (intra_writeback_fire) begin
      model.intra_writeback(intra_wb_data);
      records_now.push_back(model.intra_current);
      started[INTRA] = model.intra_current;
    end
    if (vector_writeback_fire) begin
      model.vector_writeback(vector_wb_data);
      records_now.push_back(model.vector_current);
      started[VECTOR] = model.vector_current;
    end

    // Responses
    check_response(entropy_expected, "entropy", entropy_rsp_valid, entropy_rsp_ready, 192'(entropy_rsp_data));
    check_response(intra_expected, "intra", intra_rsp_valid, intra_rsp_ready, 192'(intra_rsp_data));
    check_response(vector_expected, "vector", vector_rsp_valid, vector_rsp_ready, vector_rsp_data);

    // Requests
    if (entropy_request_fire) begin
      expect_response(entropy_expected, 192'(model.entropy_response(entropy_req_data)), entropy_req_data,
                      model.entropy_current);
      started[ENTROPY] = model.entropy_current;
    end
    if (intra_request_fire) begin
      expect_response(intra_expected, 192'(model.intra_response(intra_req_data)), 16'(intra_req_data),
                      model.intra_current);
      started[INTRA] = model.intra_current;
    end
    if (vector_request_fire) begin
      expect_response(vector_expected, model.vector_response(vector_req_data), 16'(vector_req_data),
                      model.vector_current);
      started[VECTOR] = model.vector_current;
    end

    writeback_now = '{entropy_writeback_fire, intra_writeback_fire, vector_writeback_fire};
    request_now = '{entropy_request_fire, intra_request_fire, vector_request_fire};
    record_ordering(writeback_now, records_now, request_now);

    count = model.end_cycle();
    if (count > 0)
      retire(count);

    if (pair_fire) begin
      if (descriptor_blocked)
        fail("descriptor accepted while CONTROL.enable was clear");
      if (model.retired == model.pairs.size())
        retire_watch_cycle = cycle;
      model.add_pair(pair_data);
      descriptors_accepted++;
    end

    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  function automatic void check_core_quiet();
    if (pair_valid && pair_ready)
      fail("descriptor accepted while the core is in reset");
    if ((entropy_req_valid && entropy_req_ready) || (intra_req_valid && intra_req_ready) ||
        (vector_req_valid && vector_req_ready))
      fail("request accepted while the core is in reset");
    if ((entropy_wb_valid && entropy_wb_ready) || (intra_wb_valid && intra_wb_ready) ||
        (vector_wb_valid && vector_wb_ready))
      fail("write-back accepted while the core is in reset");
    if (entropy_rsp_valid || intra_rsp_valid || vector_rsp_valid)
      fail("response valid while the core is in reset");
  endfunction

  function automatic bit offer(bit was_valid, bit fired, bit available, int gap_pct);
    if (!available)
      return 1'b0;
    if (was_valid && !fired)
      return 1'b1;
    return !stimulus.chance(gap_pct);
  endfunction

  always @(posedge clk) begin
    bit pair_fire;
    bit entropy_request_fire;
    bit entropy_writeback_fire;
    bit intra_request_fire;
    bit intra_writeback_fire;
    bit vector_request_fire;
    bit vector_writeback_fire;
    bit available;
    bit next_valid;

    cycle++;
    pair_fire = pair_valid && pair_ready;
    entropy_request_fire = entropy_req_valid && entropy_req_ready;
    entropy_writeback_fire = entropy_wb_valid && entropy_wb_ready;
    intra_request_fire = intra_req_valid && intra_req_ready;
    intra_writeback_fire = intra_wb_valid && intra_wb_ready;
    vector_request_fire = vector_req_valid && vector_req_ready;
    vector_writeback_fire = vector_wb_valid && vector_wb_ready;

    if (pair_fire || entropy_request_fire || entropy_writeback_fire || intra_request_fire ||
        intra_writeback_fire || vector_request_fire || vector_writeback_fire)
      last_transfer_cycle = cycle;

    // Reset behaviour
    if (cycle > 1 && core_reset_sampled)
      check_core_quiet();
    if (cycle > 1 && !core_reset_sampled &&
        $isunknown({pair_ready, entropy_req_ready, entropy_rsp_valid, entropy_wb_ready, intra_req_ready,
                    intra_rsp_valid, intra_wb_ready, vector_req_ready, vector_rsp_valid, vector_wb_ready}))
      fail("unknown handshake output of the core");

    if (!rst_n) begin
      // Transfers in the cycle in which the reset falls are lost
      if (!core_reset_sampled)
        clear_core_state();
    end else if (!core_reset_sampled) begin
      process_core(pair_fire, entropy_request_fire, entropy_writeback_fire, intra_request_fire,
                   intra_writeback_fire, vector_request_fire, vector_writeback_fire);

      // Unit progress
      if (pair_fire) begin
        descriptor_next++;
        if (descriptor_next < stimulus.plan_gap.size())
          descriptor_pause = stimulus.plan_gap[descriptor_next];
      end
      if (!manual) begin
        if (entropy_request_fire)
          void'(stimulus.entropy_requests.pop_front());
        if (intra_request_fire)
          void'(stimulus.intra_requests.pop_front());
        if (vector_request_fire)
          void'(stimulus.vector_requests.pop_front());
        if (entropy_writeback_fire) begin
          void'(stimulus.entropy_writebacks.pop_front());
          entropy_pause = stimulus.plan_pace[stimulus.unit_loaded[ENTROPY]];
        end
        if (intra_writeback_fire)
          void'(stimulus.intra_writebacks.pop_front());
        if (vector_writeback_fire)
          void'(stimulus.vector_writebacks.pop_front());
      end
    end
    core_reset_sampled = !rst_n;

    if (descriptor_pause > 0)
      descriptor_pause--;
    if (entropy_pause > 0)
      entropy_pause--;
    stimulus.load_units();

    // Descriptor source
    available = descriptor_next < stimulus.plan_pairs.size() && descriptor_pause == 0;
    next_valid = offer(pair_valid, pair_fire, available, descriptor_gap_pct);
    pair_valid <= next_valid;
    if (next_valid)
      pair_data <= stimulus.plan_pairs[descriptor_next];
    else if (stimulus.reserved_noise)
      pair_data <= stimulus.random_bits();

    if (!manual) begin
      // Requests
      next_valid = offer(entropy_req_valid, entropy_request_fire, stimulus.entropy_requests.size() > 0,
                         request_gap_pct);
      entropy_req_valid <= next_valid;
      entropy_req_data <= next_valid ? stimulus.entropy_requests[0] : 16'(stimulus.idle_data());
      next_valid = offer(intra_req_valid, intra_request_fire, stimulus.intra_requests.size() > 0, request_gap_pct);
      intra_req_valid <= next_valid;
      intra_req_data <= next_valid ? stimulus.intra_requests[0] : 8'(stimulus.idle_data());
      next_valid = offer(vector_req_valid, vector_request_fire, stimulus.vector_requests.size() > 0, request_gap_pct);
      vector_req_valid <= next_valid;
      vector_req_data <= next_valid ? stimulus.vector_requests[0] : 8'(stimulus.idle_data());

      // Write-backs
      available = stimulus.writeback_available(ENTROPY, detach_force[ENTROPY]) && entropy_pause == 0;
      next_valid = offer(entropy_wb_valid, entropy_writeback_fire, available, writeback_gap_pct);
      entropy_wb_valid <= next_valid;
      entropy_wb_data <= next_valid ? stimulus.entropy_writebacks[0] : stimulus.idle_data();
      available = stimulus.writeback_available(INTRA, detach_force[INTRA]);
      next_valid = offer(intra_wb_valid, intra_writeback_fire, available, writeback_gap_pct);
      intra_wb_valid <= next_valid;
      intra_wb_data <= next_valid ? stimulus.intra_writebacks[0] : 32'(stimulus.idle_data());
      available = stimulus.writeback_available(VECTOR, detach_force[VECTOR]);
      next_valid = offer(vector_wb_valid, vector_writeback_fire, available, writeback_gap_pct);
      vector_wb_valid <= next_valid;
      vector_wb_data <= next_valid ? stimulus.vector_writebacks[0] : 64'(stimulus.idle_data());
    end

    // Response channels
    entropy_rsp_ready <= !response_hold[ENTROPY] && !stimulus.chance(response_stall_pct);
    intra_rsp_ready <= !response_hold[INTRA] && !stimulus.chance(response_stall_pct);
    vector_rsp_ready <= !response_hold[VECTOR] && !stimulus.chance(response_stall_pct);

    // Watchdogs
    if (model.retired < model.pairs.size() && cycle - retire_watch_cycle > retire_limit) begin
      fail($sformatf("no pair retired for %0d cycles with %0d pairs outstanding", retire_limit,
                     model.pairs.size() - model.retired));
      retire_watch_cycle = cycle;
    end
    if (!stream_done() && cycle - last_transfer_cycle > quiet_limit) begin
      fail($sformatf("no transfer for %0d cycles", quiet_limit));
      last_transfer_cycle = cycle;
    end
    if (cycle > cycle_limit) begin
      fail("run exceeded its cycle limit");
      finish_run();
    end
    if (error_count > 0 && cycle > first_error_cycle + 20)
      finish_run();
  end

  // HOST PORT

  typedef struct packed {
    int          id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } host_command;

  host_command write_queue[$];
  host_command read_queue[$];
  host_command write_command;
  host_command read_command;
  bit          write_active = 1'b0;
  bit          write_address_done = 1'b0;
  bit          write_data_done = 1'b0;
  int          write_address_delay = 0;
  int          write_data_delay = 0;
  bit          read_active = 1'b0;
  bit          read_address_done = 1'b0;
  int          read_address_delay = 0;
  bit          host_reset_sampled = 1'b0;
  bit          hold_bready = 1'b0;
  bit          hold_rready = 1'b0;
  int          host_stall_pct = 0;
  int          host_ids = 0;
  longint      host_cycle = 0;

  logic [31:0] host_data[4096];
  logic [1:0]  host_response[4096];
  bit          host_finished[4096];
  bit          host_dropped[4096];

  function automatic int host_post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    host_command command;

    command.id = host_ids % 4096;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    host_finished[command.id] = 1'b0;
    host_dropped[command.id] = 1'b0;
    host_ids++;
    if (write)
      write_queue.push_back(command);
    else
      read_queue.push_back(command);
    return command.id;
  endfunction

  function automatic void host_drop();
    if (write_active) begin
      host_finished[write_command.id] = 1'b1;
      host_dropped[write_command.id] = 1'b1;
    end
    if (read_active) begin
      host_finished[read_command.id] = 1'b1;
      host_dropped[read_command.id] = 1'b1;
    end
    write_active = 1'b0;
    read_active = 1'b0;
  endfunction

  always @(posedge axi_aclk) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    host_cycle++;
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    b_fire = s_axi_bvalid && s_axi_bready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    r_fire = s_axi_rvalid && s_axi_rready;

    if (host_cycle > 1 && host_reset_sampled) begin
      if (aw_fire || w_fire || ar_fire)
        fail("host transfer accepted while the host side is in reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("host response valid while the host side is in reset");
    end
    if (host_cycle > 1 && !host_reset_sampled &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("unknown handshake output of the host port");

    if (!axi_aresetn) begin
      if (!host_reset_sampled)
        host_drop();
    end else if (!host_reset_sampled) begin
      if (s_axi_bvalid && !(write_active && write_address_done && write_data_done))
        fail("write response with no write outstanding");
      if (s_axi_rvalid && !(read_active && read_address_done))
        fail("read response with no read outstanding");
      if (aw_fire)
        write_address_done = 1'b1;
      if (w_fire)
        write_data_done = 1'b1;
      if (ar_fire)
        read_address_done = 1'b1;
      if (b_fire && write_active && write_address_done && write_data_done) begin
        if ($isunknown(s_axi_bresp))
          fail("unknown write response");
        host_response[write_command.id] = s_axi_bresp;
        host_finished[write_command.id] = 1'b1;
        write_active = 1'b0;
      end
      if (r_fire && read_active && read_address_done) begin
        if ($isunknown({s_axi_rresp, s_axi_rdata}))
          fail("unknown read data");
        host_response[read_command.id] = s_axi_rresp;
        host_data[read_command.id] = s_axi_rdata;
        host_finished[read_command.id] = 1'b1;
        read_active = 1'b0;
      end
    end
    host_reset_sampled = !axi_aresetn;

    // Next commands, offered during a reset too
    if (!write_active && write_queue.size() > 0) begin
      write_command = write_queue.pop_front();
      write_active = 1'b1;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_address_delay = stimulus.chance(host_stall_pct) ? stimulus.below(3) : 0;
      write_data_delay = stimulus.chance(host_stall_pct) ? stimulus.below(3) : 0;
    end else begin
      if (write_address_delay > 0)
        write_address_delay--;
      if (write_data_delay > 0)
        write_data_delay--;
    end
    if (!read_active && read_queue.size() > 0) begin
      read_command = read_queue.pop_front();
      read_active = 1'b1;
      read_address_done = 1'b0;
      read_address_delay = stimulus.chance(host_stall_pct) ? stimulus.below(3) : 0;
    end else if (read_address_delay > 0) begin
      read_address_delay--;
    end

    s_axi_awvalid <= write_active && !write_address_done && write_address_delay == 0;
    s_axi_awaddr <= write_active ? write_command.address : 12'(stimulus.next_random());
    s_axi_awprot <= 3'(stimulus.next_random());
    s_axi_wvalid <= write_active && !write_data_done && write_data_delay == 0;
    s_axi_wdata <= write_active ? write_command.data : stimulus.next_random();
    s_axi_wstrb <= write_active ? write_command.strobe : 4'(stimulus.next_random());
    s_axi_bready <= !hold_bready && !stimulus.chance(host_stall_pct);
    s_axi_arvalid <= read_active && !read_address_done && read_address_delay == 0;
    s_axi_araddr <= read_active ? read_command.address : 12'(stimulus.next_random());
    s_axi_arprot <= 3'(stimulus.next_random());
    s_axi_rready <= !hold_rready && !stimulus.chance(host_stall_pct);
  end

  task automatic host_wait(int id);
    int waited;

    waited = 0;
    while (!host_finished[id] && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!host_finished[id]) begin
      fail("host access not answered within 2000 host cycles");
      host_finished[id] = 1'b1;
      host_dropped[id] = 1'b1;
    end
  endtask

  task automatic host_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    int id;

    id = host_post(1'b1, address, data, strobe);
    host_wait(id);
    if (host_dropped[id])
      fail($sformatf("write to %h dropped", address));
    else if (host_response[id] !== expected)
      fail($sformatf("write to %h answered %b, expected %b", address, host_response[id], expected));
  endtask

  task automatic host_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    int id;

    id = host_post(1'b0, address, '0, '0);
    host_wait(id);
    data = host_data[id];
    if (host_dropped[id])
      fail($sformatf("read of %h dropped", address));
    else if (host_response[id] !== expected)
      fail($sformatf("read of %h answered %b, expected %b", address, host_response[id], expected));
  endtask

  task automatic host_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            logic [1:0] response = OKAY);
    logic [31:0] data;

    host_read(address, data, response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // DIRECTED TRANSFERS

  int     ended[3] = '{-1, -1, -1};   // last macroblock that each unit ended
  string  unit_names[3] = '{"entropy", "intra", "vector"};

  task automatic drive(int unit, bit request, bit valid, logic [95:0] data);
    case ({unit[1:0], request})
      {2'(ENTROPY), 1'b1}: begin
        entropy_req_valid <= valid;
        entropy_req_data <= data[15:0];
      end
      {2'(ENTROPY), 1'b0}: begin
        entropy_wb_valid <= valid;
        entropy_wb_data <= data;
      end
      {2'(INTRA), 1'b1}: begin
        intra_req_valid <= valid;
        intra_req_data <= data[7:0];
      end
      {2'(INTRA), 1'b0}: begin
        intra_wb_valid <= valid;
        intra_wb_data <= data[31:0];
      end
      {2'(VECTOR), 1'b1}: begin
        vector_req_valid <= valid;
        vector_req_data <= data[7:0];
      end
      default: begin
        vector_wb_valid <= valid;
        vector_wb_data <= data[63:0];
      end
    endcase
  endtask

  function automatic bit port_ready(int unit, bit request);
    case (unit)
      ENTROPY: return request ? entropy_req_ready : entropy_wb_ready;
      INTRA: return request ? intra_req_ready : intra_wb_ready;
      default: return request ? vector_req_ready : vector_wb_ready;
    endcase
  endfunction

  // Offers one transfer from this falling edge on and gives the cycle in which it was taken. Readys
  // come from registers, so the one seen now is the one of the next rising edge.
  task automatic transfer(int unit, bit request, logic [95:0] data, output longint accepted);
    int waited;

    drive(unit, request, 1'b1, data);
    waited = 0;
    while (!port_ready(unit, request) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!port_ready(unit, request))
      fail($sformatf("%s transfer (request %0d) not taken in 5000 cycles", unit_names[unit], request));
    accepted = cycle + 1;
    @(negedge clk);
    drive(unit, request, 1'b0, data);
  endtask

  function automatic expected_response newest_expected(int unit, int back);
    expected_response none;

    none = '0;
    none.macroblock = -1;
    case (unit)
      ENTROPY: return (entropy_expected.size() > back) ? entropy_expected[entropy_expected.size() - 1 - back] : none;
      INTRA: return (intra_expected.size() > back) ? intra_expected[intra_expected.size() - 1 - back] : none;
      default: return (vector_expected.size() > back) ? vector_expected[vector_expected.size() - 1 - back] : none;
    endcase
  endfunction

  // The write-back words of one macroblock of the plan, without its requests
  function automatic void macroblock_words(int unit, int mb, ref logic [95:0] words[$]);
    words.delete();
    case (unit)
      ENTROPY: begin
        stimulus.load_entropy(mb);
        foreach (stimulus.entropy_writebacks[i])
          words.push_back(stimulus.entropy_writebacks[i]);
        stimulus.entropy_writebacks.delete();
        stimulus.entropy_requests.delete();
      end
      INTRA: begin
        stimulus.load_intra(mb);
        foreach (stimulus.intra_writebacks[i])
          words.push_back(96'(stimulus.intra_writebacks[i]));
        stimulus.intra_writebacks.delete();
        stimulus.intra_requests.delete();
      end
      default: begin
        stimulus.load_vector(mb);
        foreach (stimulus.vector_writebacks[i])
          words.push_back(96'(stimulus.vector_writebacks[i]));
        stimulus.vector_writebacks.delete();
        stimulus.vector_requests.delete();
      end
    endcase
  endfunction

  // Ends macroblock mb with a request taken in the same cycle, then offers that request again from the
  // next cycle. The next macroblock either must start at once (1), must not (0) or may (-1).
  task automatic end_with_requests(int unit, int mb, logic [95:0] word, logic [15:0] request, int next_starts);
    string name;
    longint ending;
    longint same;
    longint after;
    expected_response first;
    expected_response second;

    name = unit_names[unit];
    fork
      transfer(unit, 1'b0, word, ending);
      transfer(unit, 1'b1, 96'(request), same);
    join
    if (same != ending)
      fail($sformatf("%s request taken in cycle %0d, not with the write-back that ended macroblock %0d in %0d",
                     name, same, mb, ending));
    first = newest_expected(unit, 0);

    // Readys of the cycle after the macroblock ended
    if (next_starts == 0 && (port_ready(unit, 1'b1) || port_ready(unit, 1'b0)))
      fail($sformatf("%s ready in the cycle after the write-back that ended macroblock %0d, before the next may start",
                     name, mb));
    ended[unit] = mb;

    transfer(unit, 1'b1, 96'(request), after);
    if (next_starts == 1 && after != ending + 1)
      fail($sformatf("%s request offered after macroblock %0d ended was taken in cycle %0d, not %0d", name, mb,
                     after, ending + 1));
    if (next_starts == 0 && after == ending + 1)
      fail($sformatf("%s request taken in the cycle after macroblock %0d ended", name, mb));

    second = newest_expected(unit, 0);
    if (first.macroblock != mb || second.macroblock != mb + 1)
      fail($sformatf("%s requests taken with and after the end of macroblock %0d concern macroblocks %0d and %0d",
                     name, mb, first.macroblock, second.macroblock));
    if (first.data === second.data)
      fail($sformatf("%s request %h gets the same answer for macroblocks %0d and %0d, so the run shows nothing",
                     name, request, mb, mb + 1));
  endtask

  task automatic wait_ended(int unit, int mb);
    while (ended[unit] < mb && error_count == 0)
      @(negedge clk);
    cycles(30);
  endtask

  // One unit through every macroblock of the plan. Pair both_pair ends its top macroblock with a request on
  // every port; intra ends the bottom of intra_pair, and vector that of vector_pair, before the other unit.
  task automatic directed_unit(int unit, int both_pair, int intra_pair, int vector_pair);
    logic [15:0] request;
    logic [95:0] words[$];
    longint accepted;

    request = (unit == ENTROPY) ? 16'hA500 : 16'h0030;
    for (int mb = 0; mb < 2 * stimulus.plan_pairs.size(); mb++) begin
      if (unit == ENTROPY && stimulus.plan_skipped(mb))
        continue;
      macroblock_words(unit, mb, words);
      for (int i = 0; i + 1 < words.size(); i++)
        transfer(unit, 1'b0, words[i], accepted);

      if (unit == INTRA && mb == 2 * vector_pair + 1)
        wait_ended(VECTOR, mb);
      if (unit == VECTOR && mb == 2 * intra_pair + 1)
        wait_ended(INTRA, mb);

      if (mb == 2 * both_pair) begin
        end_with_requests(unit, mb, words[words.size() - 1], request, 1);
      end else if (mb == 2 * intra_pair + 1 && unit != VECTOR) begin
        // With one slot the next pair's entropy waits for this pair to retire
        end_with_requests(unit, mb, words[words.size() - 1], request,
                          (unit == INTRA || pairs_parameter == 1) ? 0 : -1);
      end else if (mb == 2 * vector_pair + 1 && unit == VECTOR) begin
        end_with_requests(unit, mb, words[words.size() - 1], request, 0);
      end else begin
        transfer(unit, 1'b0, words[words.size() - 1], accepted);
        ended[unit] = mb;
      end
    end
  endtask

  // SEQUENCES

  task automatic cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_retired(int target, int limit = 200000);
    int waited;

    waited = 0;
    while (model.retired < target && waited < limit && error_count == 0) begin
      @(negedge clk);
      waited++;
    end
    if (model.retired < target)
      fail($sformatf("only %0d of %0d pairs retired", model.retired, target));
  endtask

  task automatic wait_done(int limit = 300000);
    int waited;

    waited = 0;
    while (!stream_done() && waited < limit && error_count == 0) begin
      @(negedge clk);
      waited++;
    end
    if (!stream_done())
      fail($sformatf("stream not finished: %0d of %0d descriptors taken, %0d retired, %0d/%0d/%0d responses open",
                     descriptor_next, stimulus.plan_pairs.size(), model.retired, entropy_expected.size(),
                     intra_expected.size(), vector_expected.size()));
  endtask

  task automatic start_picture();
    picture_first_pair = stimulus.plan_pairs.size();
  endtask

  task automatic bring_up(bit enable = 1'b1);
    logic [31:0] params;

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    cycles(4);

    host_check(ID, 32'h4D424146);
    host_read(PARAMS, params, OKAY);
    pairs_parameter = int'(params[1:0]);
    model.slots = pairs_parameter;
    $display("PAIRS %0d", pairs_parameter);
    if (pairs_parameter < 1 || params[15:8] != 8'd128 || params[31:16] != 0 || params[7:2] != 0)
      fail($sformatf("PARAMS reads %h", params));
    if (enable)
      host_write(CONTROL, 32'h1, 4'hF, OKAY);
  endtask

  function automatic int retire_bound();
    return pairs_parameter == 1 ? 512 : 256;
  endfunction

  task automatic check_counters();
    logic [31:0] retired;
    logic [31:0] interval;

    host_read(RETIRED, retired, OKAY);
    if (retired !== 32'(retire_count))
      fail($sformatf("RETIRED reads %0d, %0d pairs retired", retired, retire_count));
    host_read(MAX_INTERVAL, interval, OKAY);
    if (interval[31:16] != 0 || interval[15:0] !== 16'(interval_max > 65535 ? 65535 : interval_max))
      fail($sformatf("MAX_INTERVAL reads %0d, largest measured interval %0d", interval, interval_max));
  endtask

  task automatic report_interval(bit figure);
    if (figure)
      $display("FIGURE retire_cycles %0d", picture_interval_max);
    else
      $display("retire interval %0d cycles", picture_interval_max);
    if (picture_interval_max > retire_bound())
      fail($sformatf("pairs retired %0d cycles apart, bound %0d", picture_interval_max, retire_bound()));
  endtask

  // Workload with no stall and realistic request counts; gives the throughput figure and the activity.
  task automatic run_workload();
    bring_up();
    stimulus.add_picture(40, 2, 1'b0, 50, 8, 12, 0, RANDOM_VALUES);
    stimulus.add_picture(40, 2, 1'b1, 50, 8, 8, 0, RANDOM_VALUES);
    wait_done();
    check_counters();
    report_interval(1'b1);
  endtask

  task automatic run_random();
    int widths[6] = '{1, 2, 3, 5, 8, 13};

    response_stall_pct = 15 + stimulus.below(25);
    request_gap_pct = 10 + stimulus.below(20);
    writeback_gap_pct = 10 + stimulus.below(20);
    descriptor_gap_pct = 20;
    stimulus.detach_pct = 20;
    stimulus.reserved_noise = 1'b1;
    host_stall_pct = 30;
    bring_up();

    for (int i = 0; i < 8; i++)
      stimulus.add_picture(widths[stimulus.below(6)], 2 + stimulus.below(3), stimulus.chance(50), 50, 20, 20, 10,
                           RANDOM_VALUES);

    // Host traffic beside the core
    while (!stream_done() && error_count == 0) begin
      logic [31:0] value;

      value = stimulus.next_random();
      host_write(SCRATCH, value, 4'hF, OKAY);
      host_check(SCRATCH, value);
      host_check(ID, 32'h4D424146);
      cycles(50);
    end
    wait_done();
    check_counters();
  endtask

  // A long reset is read over the host port while it lasts; a short one is a single-cycle pulse.
  task automatic core_reset(bit long_reset);
    logic [31:0] scratch;
    int request_gap;
    int writeback_gap;
    int revision_read;

    scratch = stimulus.next_random();
    host_write(SCRATCH, scratch, 4'hF, OKAY);

    // Every input is offered in the first cycle after the reset
    request_gap = request_gap_pct;
    writeback_gap = writeback_gap_pct;
    request_gap_pct = 0;
    writeback_gap_pct = 0;
    descriptor_gap_pct = 0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (long_reset) begin
      stimulus.add_picture(3 + stimulus.below(5), 3, stimulus.chance(50), 50, 15, 15, 10, RANDOM_VALUES);
      cycles(4);
      host_check(STATUS, 32'h80, 32'h80);
      host_check(RETIRED, 32'h0);
      host_check(MAX_INTERVAL, 32'h0);
      host_check(SCRATCH, scratch);
      host_check(CONTROL, 32'h1);
      host_check(REVISION, REVISION_VALUE);
      cycles(4);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      stimulus.add_picture(3 + stimulus.below(5), 3, stimulus.chance(50), 50, 15, 15, 10, RANDOM_VALUES);
    end
    revision_read = host_post(1'b0, REVISION, '0, '0);
    cycles(2);
    request_gap_pct = request_gap;
    writeback_gap_pct = writeback_gap;

    host_wait(revision_read);
    if (host_response[revision_read] !== OKAY || host_data[revision_read] !== REVISION_VALUE)
      fail($sformatf("REVISION reads %h after the core reset", host_data[revision_read]));
  endtask

  task automatic run_core_reset();
    response_stall_pct = 20;
    request_gap_pct = 10;
    writeback_gap_pct = 10;
    bring_up();
    stimulus.add_picture(8, 4, 1'b1, 50, 15, 15, 0, RANDOM_VALUES);

    wait_retired(6);
    core_reset(1'b1);
    wait_retired(4);

    // Single-cycle pulse while responses are held in the port buffers
    response_hold = '{1, 1, 1};
    cycles(12);
    core_reset(1'b0);
    response_hold = '{0, 0, 0};
    wait_done();
    check_counters();
    host_check(CONTROL, 32'h1);
  endtask

  task automatic run_host_reset();
    int write_id;
    int read_id;
    int id_read;
    int revision_read;
    int scratch_write;
    logic [31:0] status;

    response_stall_pct = 10;
    bring_up();
    stimulus.add_picture(10, 4, 1'b0, 50, 10, 15, 0, RANDOM_VALUES);
    wait_retired(5);

    // Transactions in progress when the host reset falls
    hold_bready = 1'b1;
    hold_rready = 1'b1;
    write_id = host_post(1'b1, SCRATCH, 32'h12345678, 4'hF);
    read_id = host_post(1'b0, STATUS, '0, '0);
    cycles(12);
    axi_aresetn = 1'b0;
    cycles(4);
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    if (!host_dropped[write_id] || !host_dropped[read_id])
      fail("host transactions in progress were not dropped by the host reset");

    // Accesses offered for the first cycle after the reset
    scratch_write = host_post(1'b1, SCRATCH, 32'hA5A50001, 4'hF);
    id_read = host_post(1'b0, ID, '0, '0);
    revision_read = host_post(1'b0, REVISION, '0, '0);
    cycles(8);
    descriptor_blocked = 1'b1;
    @(negedge clk);
    axi_aresetn = 1'b1;
    host_wait(scratch_write);
    host_wait(id_read);
    host_wait(revision_read);
    if (host_response[scratch_write] !== OKAY)
      fail("first write after the host reset failed");
    if (host_response[id_read] !== OKAY || host_data[id_read] !== 32'h4D424146)
      fail("first read after the host reset failed");
    if (host_response[revision_read] !== OKAY || host_data[revision_read] !== REVISION_VALUE)
      fail($sformatf("REVISION reads %h after the host reset", host_data[revision_read]));
    host_check(CONTROL, 32'h0);
    host_check(SCRATCH, 32'hA5A50001);

    // The core drains what it holds and takes no new descriptor
    wait_retired(descriptors_accepted, 20000);
    cycles(300);
    host_read(STATUS, status, OKAY);
    if (status[6:0] !== 7'h40)
      fail($sformatf("STATUS reads %h after the drain", status));
    check_counters();

    descriptor_blocked = 1'b0;
    host_write(CONTROL, 32'h1, 4'hF, OKAY);
    wait_done();
    check_counters();
  endtask

  task automatic run_narrow();
    bring_up();
    stimulus.add_picture(1, 14, 1'b0, 50, 10, 15, 0, BY_ROW);
    stimulus.add_picture(2, 8, 1'b1, 50, 10, 15, 0, BY_ROW);
    wait_done();
    check_counters();
    report_interval(1'b0);
  endtask

  task automatic run_slices();
    int first;

    response_stall_pct = 10;
    request_gap_pct = 5;
    bring_up();

    // Slices starting at a row start, mid-row and on the last column
    first = stimulus.plan_pairs.size();
    stimulus.add_picture(7, 4, 1'b0, 50, 10, 20, 0, RANDOM_VALUES);
    foreach (stimulus.plan_pairs[i]) begin
      if (i - first == 4 || i - first == 9 || i - first == 13 || i - first == 14 || i - first == 23)
        stimulus.plan_pairs[i][25] = 1'b1;
    end

    // The slice that ends mid-row is followed by a long descriptor gap
    stimulus.plan_gap[first + 23] = 2000;
    quiet_limit = 6000;
    retire_limit = 6000;

    // Every pair its own slice, then one slice per row starting mid-row
    first = stimulus.plan_pairs.size();
    stimulus.add_picture(5, 3, 1'b1, 50, 10, 20, 100, RANDOM_VALUES);
    first = stimulus.plan_pairs.size();
    stimulus.add_picture(6, 4, 1'b1, 50, 10, 20, 0, RANDOM_VALUES);
    for (int i = 0; i < 4; i++)
      stimulus.plan_pairs[first + 6 * i + 3][25] = 1'b1;

    while (descriptor_next < 23 && error_count == 0)
      @(negedge clk);
    while (descriptor_pause > 5 && error_count == 0)
      @(negedge clk);
    if (model.retired != descriptors_accepted)
      fail($sformatf("%0d of %0d pairs retired before the slice gap ended", model.retired, descriptors_accepted));
    wait_done();
    check_counters();
  endtask

  task automatic run_above_right();
    stimulus.request_mix = ABOVE_RIGHT;
    bring_up();
    start_picture();
    stimulus.add_picture(8, 4, 1'b1, 50, 10, 10, 0, BY_ADDRESS);
    wait_done();
    report_interval(1'b0);
    start_picture();
    picture_interval_max = 0;
    stimulus.add_picture(120, 2, 1'b0, 50, 10, 10, 0, BY_ADDRESS);
    wait_done();
    check_counters();
    report_interval(1'b0);
  endtask

  task automatic run_skip_intra();
    int first;

    retire_limit = 1500;
    bring_up();
    first = stimulus.plan_pairs.size();
    stimulus.add_picture(6, 3, 1'b0, 50, 0, 10, 0, RANDOM_VALUES);
    for (int i = first; i < stimulus.plan_pairs.size(); i += 3) begin
      stimulus.plan_pairs[i][27:26] = 2'b11;
      stimulus.plan_kind[2 * i] = SKIP;
      stimulus.plan_kind[2 * i + 1] = SKIP;
      stimulus.plan_lists[2 * i] = 1;
      stimulus.plan_lists[2 * i + 1] = 1;
      if (i + 1 < stimulus.plan_pairs.size()) begin
        stimulus.plan_pairs[i + 1][27:26] = 2'b00;
        stimulus.plan_kind[2 * i + 2] = I4X4;
        stimulus.plan_kind[2 * i + 3] = I4X4;
        stimulus.plan_lists[2 * i + 2] = 0;
        stimulus.plan_lists[2 * i + 3] = 0;
        stimulus.plan_pace[2 * i + 2] = 12;
        stimulus.plan_pace[2 * i + 3] = 12;
      end
    end
    wait_done();
    check_counters();
  endtask

  task automatic hold_response(int unit);
    int retired_before;

    detach_force[unit] = 1'b1;
    response_hold[unit] = 1'b1;
    retired_before = model.retired;
    cycles(300);
    if (model.retired == retired_before)
      fail($sformatf("no pair retired while response channel %0d was held", unit));
    response_hold[unit] = 1'b0;
    cycles(20);
    detach_force[unit] = 1'b0;
  endtask

  task automatic run_ordering();
    int minimum;

    stimulus.request_mix = DENSE;
    writeback_gap_pct = 60;
    bring_up();
    stimulus.add_picture(3, 6, 1'b1, 50, 10, 20, 0, RANDOM_VALUES);
    stimulus.add_picture(1, 8, 1'b0, 50, 10, 20, 0, RANDOM_VALUES);
    stimulus.add_picture(4, 4, 1'b1, 50, 10, 20, 0, RANDOM_VALUES);

    wait_retired(20);
    hold_response(ENTROPY);
    hold_response(INTRA);
    hold_response(VECTOR);
    wait_done();
    check_counters();

    minimum = 1 << 30;
    for (int p = 0; p < 3; p++)
      for (int q = 0; q < 3; q++)
        for (int d = 0; d < 3; d++) begin
          // With one pair in flight entropy never overlaps reconstruction
          if (pairs_parameter == 1 && (p == ENTROPY) != (q == ENTROPY))
            continue;
          if (ordering_bins[p][q][d] < minimum)
            minimum = ordering_bins[p][q][d];
        end
    $display("ordering cases: least %0d, back-to-back write-backs to different records %0d", minimum, back_to_back);
    if (minimum < 5 || back_to_back < 20)
      fail("write-back and request ordering cases not all reached");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    int expected_flight;
    int expected_queue;

    quiet_limit = 80000;
    retire_limit = 80000;
    bring_up(1'b0);

    // Read-only registers
    host_check(CONTROL, 32'h0);
    host_check(SCRATCH, 32'h0);
    host_check(STATUS, 32'h40);
    host_check(RETIRED, 32'h0);
    host_check(MAX_INTERVAL, 32'h0);
    host_write(ID, 32'hFFFFFFFF, 4'hF, SLVERR);
    host_write(STATUS, 32'hFFFFFFFF, 4'hF, SLVERR);
    host_write(RETIRED, 32'hFFFFFFFF, 4'hF, SLVERR);
    host_write(MAX_INTERVAL, 32'hFFFFFFFF, 4'hF, SLVERR);
    host_write(PARAMS, 32'hFFFFFFFF, 4'hF, SLVERR);
    host_check(ID, 32'h4D424146);
    host_check(STATUS, 32'h40);
    host_check(RETIRED, 32'h0);
    host_check(MAX_INTERVAL, 32'h0);
    host_check(PARAMS, 32'h00008000 | 32'(pairs_parameter));

    // REVISION
    host_check(REVISION, REVISION_VALUE);
    host_write(REVISION, 32'hFFFFFFFF, 4'hF, SLVERR);
    host_check(REVISION, REVISION_VALUE);
    host_write(REVISION, 32'h000000EE, 4'b0001, SLVERR);
    host_write(REVISION, 32'hFFFFFF00, 4'b1110, SLVERR);
    host_check(REVISION, REVISION_VALUE);

    // Unmapped addresses
    host_check(12'h01D, 32'h0, '1, DECERR);
    host_check(12'h020, 32'h0, '1, DECERR);
    host_check(12'h100, 32'h0, '1, DECERR);
    host_check(12'h80C, 32'h0, '1, DECERR);
    host_check(12'hFFC, 32'h0, '1, DECERR);
    host_write(12'h01E, 32'hFFFFFFFF, 4'hF, DECERR);
    host_write(12'h80C, 32'hFFFFFFFF, 4'hF, DECERR);
    host_check(SCRATCH, 32'h0);
    host_check(CONTROL, 32'h0);

    // SCRATCH and its strobes
    host_write(SCRATCH, 32'hDEADBEEF, 4'hF, OKAY);
    host_check(SCRATCH, 32'hDEADBEEF);
    host_write(SCRATCH, 32'h11223344, 4'b0101, OKAY);
    host_check(SCRATCH, 32'hDE22BE44);
    host_write(SCRATCH, 32'h55667788, 4'b1010, OKAY);
    host_check(SCRATCH, 32'h55227744);
    host_write(SCRATCH, 32'h0, 4'b0000, OKAY);
    host_check(SCRATCH, 32'h55227744);
    host_write(SCRATCH, 32'h99AABBCC, 4'b1000, OKAY);
    host_check(SCRATCH, 32'h99227744);

    // Descriptors wait for CONTROL.enable; the units stay silent
    stimulus.unit_stop = '{0, 0, 0};
    stimulus.add_picture(4, 2, 1'b0, 0, 0, 0, 0, RANDOM_VALUES);
    descriptor_blocked = 1'b1;
    cycles(200);
    host_check(STATUS, 32'h40);
    host_write(CONTROL, 32'hFFFFFFFE, 4'hF, OKAY);
    host_write(CONTROL, 32'hFFFFFFFF, 4'b1110, OKAY);
    host_write(CONTROL, 32'hFFFFFFFF, 4'b0000, OKAY);
    cycles(100);
    host_check(CONTROL, 32'h0);
    descriptor_blocked = 1'b0;
    host_write(CONTROL, 32'hFFFFFFFF, 4'b0001, OKAY);
    host_check(CONTROL, 32'h1);

    // Pairs in flight and queued while no unit works
    cycles(200);
    expected_flight = pairs_parameter;
    expected_queue = 2;
    host_read(STATUS, status, OKAY);
    if (status !== 32'(expected_flight | (expected_queue << 2) | (1 << 4)))
      fail($sformatf("STATUS reads %h with %0d pairs admitted and %0d queued", status, expected_flight,
                     expected_queue));

    // First pair through its entropy phase only
    stimulus.unit_stop[ENTROPY] = 2;
    while (model.entropy_next < 2 && error_count == 0)
      @(negedge clk);
    cycles(100);
    host_read(STATUS, status, OKAY);
    if (status[7:5] !== 3'b001 || status[4] !== (pairs_parameter > 1) || status[1:0] !== 2'(pairs_parameter))
      fail($sformatf("STATUS reads %h with the first pair in reconstruction", status));

    // Everything retires
    stimulus.unit_stop = '{1 << 30, 1 << 30, 1 << 30};
    wait_done();
    cycles(50);
    host_check(STATUS, 32'h40);
    check_counters();

    // CONTROL.clear
    host_write(CONTROL, 32'h3, 4'h1, OKAY);
    host_check(CONTROL, 32'h1);
    host_check(MAX_INTERVAL, 32'h0);
    clear_pending = 1'b1;
    interval_max_after_clear = 0;
    stimulus.add_picture(3, 2, 1'b1, 50, 10, 10, 0, RANDOM_VALUES);
    wait_done();
    host_read(MAX_INTERVAL, value, OKAY);
    if (value[15:0] < interval_max_after_clear ||
        value[15:0] > (interval_max_after_clear > interval_spanning_clear ? interval_max_after_clear :
                                                                              interval_spanning_clear))
      fail($sformatf("MAX_INTERVAL reads %0d after a clear, intervals since %0d and %0d", value,
                     interval_max_after_clear, interval_spanning_clear));

    // A stall of over 65,535 cycles saturates the interval
    stimulus.unit_stop[INTRA] = 2 * stimulus.plan_pairs.size() + 2;
    stimulus.add_picture(2, 1, 1'b0, 0, 0, 0, 0, RANDOM_VALUES);
    wait_retired(stimulus.plan_pairs.size() - 1);
    cycles(66000);
    stimulus.unit_stop[INTRA] = 1 << 30;
    wait_done();
    host_check(MAX_INTERVAL, 32'hFFFF);
    check_counters();
  endtask

  // Pattern of a pair by its position; the pair to the right gets the next one, the pair below row_step more
  function automatic int pattern_of(int pair, int row_step);
    return (int'(stimulus.plan_pairs[pair][6:0]) + row_step * int'(stimulus.plan_pairs[pair][14:8])) % 6;
  endfunction

  // CABAC reference context against vector prediction: direct, skipped and intra neighbors to the left and
  // above, the pair row above read back from the line store. Every pattern but the skipped one asks.
  task automatic shape_direct_pair(int pair, int pattern);
    case (pattern)
      0: begin
        // The bottom B_Direct_16x16 has no coefficients and so no block word, which leaves the flag alone
        stimulus.shape(2 * pair, DIRECT, 3, 1, 4'hF, 0);
        stimulus.shape(2 * pair + 1, DIRECT, 3, 1, 4'hF, SUMMARY_ONLY);
      end
      1: begin
        // B_8x8 with B_Direct_8x8 in the upper right and the lower left 8x8
        stimulus.shape(2 * pair, P8X8, 3, 1, 4'b0010, 0);
        stimulus.shape(2 * pair + 1, P8X8, 3, 1, 4'b0100, 0);
      end
      2: begin
        stimulus.shape(2 * pair, P16X16, 3, 1, 0, 0);
        stimulus.shape(2 * pair + 1, P16X16, 3, 2, 0, 0);
      end
      3: begin
        stimulus.shape(2 * pair, I4X4, 0, -1, 0, 0);
        stimulus.shape(2 * pair + 1, I4X4, 0, -1, 0, 0);
      end
      4: begin
        stimulus.shape(2 * pair, DIRECT, 3, 2, 4'hF, 0);
        stimulus.shape(2 * pair + 1, P16X8, 1, 1, 0, 0);
      end
      default: begin
        stimulus.shape(2 * pair, SKIP, 3, 2, 4'hF, LAST_ONLY);
        stimulus.shape(2 * pair + 1, SKIP, 3, 2, 4'hF, LAST_ONLY);
      end
    endcase
  endtask

  // Settings of the directed runs, which may follow one another in a run
  task automatic directed_settings(bit drive_ports, int request_mix);
    manual = drive_ports;
    if (drive_ports)
      stimulus.unit_stop = '{0, 0, 0};
    else
      stimulus.unit_stop = '{1 << 30, 1 << 30, 1 << 30};
    stimulus.request_mix = request_mix;
    retire_limit = 1500;
  endtask

  task automatic run_direct_ref();
    directed_settings(1'b0, ABOVE_RIGHT);
    bring_up();
    stimulus.add_picture(6, 3, 1'b1, 0, 0, 0, 0, BY_ADDRESS);
    stimulus.add_picture(6, 2, 1'b1, 50, 0, 0, 0, BY_ADDRESS);
    foreach (stimulus.plan_pairs[pair])
      shape_direct_pair(pair, pattern_of(pair, 2));
    wait_done();
    check_counters();
  endtask

  // Requests and write-backs at the end of a macroblock, on all three ports
  task automatic run_macroblock_end();
    directed_settings(1'b1, REALISTIC);
    bring_up();

    // Intra top and inter bottom macroblocks, so that every answer differs between the two
    stimulus.add_picture(3, 3, 1'b0, 0, 0, 0, 0, BY_ADDRESS);
    foreach (stimulus.plan_pairs[pair]) begin
      stimulus.shape(2 * pair, I4X4, 0, -1, 0, 0);
      stimulus.shape(2 * pair + 1, P16X16, 1, -1, 0, LAST_ONLY);
    end
    ended = '{-1, -1, -1};
    fork
      directed_unit(ENTROPY, 3, 4, 5);
      directed_unit(INTRA, 3, 4, 5);
      directed_unit(VECTOR, 3, 4, 5);
    join
    wait_done();
    check_counters();
  endtask

  // Fields that no write-back of a pair sets read as zero. A pair full of values (40 where the field
  // allows) is followed in raster order, and so in the same slot, by one that leaves them unwritten.
  task automatic shape_unwritten_pair(int pair, int pattern, bit bidirectional);
    case (pattern)
      0: begin
        stimulus.shape(2 * pair, I4X4, 0, -1, 0, 0);
        stimulus.shape(2 * pair + 1, P16X16, 1, 2, 0, 0);
      end
      1: begin
        stimulus.shape(2 * pair, SKIP, 1, -1, 0, LAST_ONLY);
        stimulus.shape(2 * pair + 1, SKIP, 1, -1, 0, LAST_ONLY);
      end
      2: begin
        if (bidirectional)
          stimulus.shape(2 * pair, DIRECT, 3, 2, 4'hF, 0);
        else
          stimulus.shape(2 * pair, P16X16, 1, 2, 0, 0);
        stimulus.shape(2 * pair + 1, I8X8, 0, -1, 0, 0);
      end
      3: begin
        stimulus.shape(2 * pair, P16X16, 1, 1, 0, SUMMARY_ONLY | LAST_ONLY);
        stimulus.shape(2 * pair + 1, P8X16, 1, 1, 0, SUMMARY_ONLY | LAST_ONLY);
      end
      4: begin
        stimulus.shape(2 * pair, I16X16, 0, -1, 0, SUMMARY_ONLY);
        stimulus.shape(2 * pair + 1, I4X4, 0, -1, 0, SUMMARY_ONLY);
      end
      default: begin
        stimulus.shape(2 * pair, SKIP, 1, -1, 0, LAST_ONLY);
        stimulus.shape(2 * pair + 1, I4X4, 0, -1, 0, SUMMARY_ONLY);
      end
    endcase
    if (pattern != 0 && pattern != 2)
      stimulus.plan_style[pair] = RANDOM_VALUES;
  endtask

  task automatic run_unwritten();
    int first;

    directed_settings(1'b0, REALISTIC);
    bring_up();
    stimulus.add_picture(6, 3, 1'b0, 0, 0, 0, 0, FIXED);
    first = stimulus.plan_pairs.size();
    stimulus.add_picture(6, 2, 1'b1, 50, 0, 0, 0, FIXED);
    foreach (stimulus.plan_pairs[pair])
      shape_unwritten_pair(pair, pattern_of(pair, 1), pair >= first);
    wait_done();
    check_counters();
  endtask

  // The three runs above in one, each from a reset of both domains
  task automatic run_directed();
    run_direct_ref();
    run_macroblock_end();
    run_unwritten();
  endtask

  // RUN

  task automatic finish_run();
    if (error_count == 0 && !stream_done())
      fail("the run ended before its work was done");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus.seed(seed);
    foreach (ordering_bins[p, q, d])
      ordering_bins[p][q][d] = 0;
    foreach (writeback_fired[d, p])
      writeback_fired[d][p] = 1'b0;
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "narrow": run_narrow();
      "slices": run_slices();
      "above_right": run_above_right();
      "skip_intra": run_skip_intra();
      "ordering": run_ordering();
      "registers": run_registers();
      "direct_ref": run_direct_ref();
      "macroblock_end": run_macroblock_end();
      "unwritten": run_unwritten();
      "directed": run_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    $display("%0d pairs retired, %0d cycles", retire_count, cycle);
    finish_run();
  end

endmodule
