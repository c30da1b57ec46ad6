`timescale 1ns/1ps

package mbaff_context_model_pkg;

  // RECORDS

  typedef struct packed {
    logic [1:0][13:0] mvx;
    logic [1:0][11:0] mvy;
    logic [1:0][5:0]  ref_index;
    logic             direct;       // in a direct-predicted partition
    logic [3:0][6:0]  mvd;          // L0 x, L0 y, L1 x, L1 y
    logic [4:0]       coeffs;
    logic [3:0]       mode;
  } block_record;

  typedef struct packed {
    logic [15:0]          flags;
    logic [2:0]           cbf_dc;
    logic [1:0][3:0][4:0] chroma_coeffs;  // Cb, Cr
    block_record [15:0]   blocks;
  } macroblock_record;

  typedef struct packed {
    int   column;
    int   row;
    int   width;
    int   address;
    int   slice_start;
    logic field;
    logic top_skip;
    logic bottom_skip;
  } pair_info;

  typedef struct packed {
    logic [1:0] status;
    int         macroblock;
    int         x;              // xW in samples
    int         y;              // yW in samples
  } neighbor;

  localparam logic [1:0] AVAILABLE = 2'd1;
  localparam logic [1:0] INSIDE = 2'd2;

  class mbaff_context_model;

    pair_info         pairs[$];
    macroblock_record records[$];
    int               slice_start;
    int               slots = 1 << 30;   // PAIRS, set once read from the block

    // Next macroblock of each unit, counted over the descriptor stream.
    int entropy_next;
    int intra_next;
    int vector_next;
    int vector_words;
    int retired;

    // Current macroblocks at the start of the cycle being processed.
    int entropy_current;
    int intra_current;
    int vector_current;
    bit entropy_ends;
    bit intra_ends;
    bit vector_ends;

    string errors[$];

    function new();
      reset();
    endfunction

    function void reset();
      pairs.delete();
      records.delete();
      slice_start = 0;
      entropy_next = 0;
      intra_next = 0;
      vector_next = 0;
      vector_words = 0;
      retired = 0;
      entropy_current = -1;
      intra_current = -1;
      vector_current = -1;
      entropy_ends = 0;
      intra_ends = 0;
      vector_ends = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // DESCRIPTORS

    function void add_pair(logic [63:0] descriptor);
      pair_info pair;
      macroblock_record top;
      macroblock_record bottom;

      pair.column = int'(descriptor[6:0]);
      pair.row = int'(descriptor[14:8]);
      pair.width = int'(descriptor[22:16]) + 1;
      pair.address = pair.row * pair.width + pair.column;
      pair.field = descriptor[24];
      pair.top_skip = descriptor[26];
      pair.bottom_skip = descriptor[27];
      if (descriptor[25])
        slice_start = pair.address;
      pair.slice_start = slice_start;
      pairs.push_back(pair);

      top = '0;
      top.flags[0] = pair.field;
      top.flags[1] = pair.top_skip;
      bottom = '0;
      bottom.flags[0] = pair.field;
      bottom.flags[1] = pair.bottom_skip;
      records.push_back(top);
      records.push_back(bottom);

      settle_entropy();
    endfunction

    function bit skipped(int macroblock);
      if (macroblock % 2 == 0)
        return pairs[macroblock / 2].top_skip;
      return pairs[macroblock / 2].bottom_skip;
    endfunction

    function void settle_entropy();
      while (entropy_next < records.size() && skipped(entropy_next))
        entropy_next++;
    endfunction

    // CURRENT MACROBLOCKS

    // Entropy works only on a pair in flight, and at most PAIRS pairs are.
    function int entropy_macroblock();
      if (entropy_next >= records.size())
        return -1;
      if (entropy_next / 2 >= retired + slots)
        return -1;
      return entropy_next;
    endfunction

    function int reconstruction_macroblock(int next, int other_next);
      int pair;

      if (next >= records.size())
        return -1;
      pair = next / 2;
      if (entropy_next < 2 * pair + 2)
        return -1;
      if (other_next < 2 * pair)
        return -1;
      return next;
    endfunction

    function void begin_cycle();
      entropy_current = entropy_macroblock();
      intra_current = reconstruction_macroblock(intra_next, vector_next);
      vector_current = reconstruction_macroblock(vector_next, intra_next);
      entropy_ends = 0;
      intra_ends = 0;
      vector_ends = 0;
    endfunction

    // Returns the number of pairs retired by the write-backs of this cycle.
    function int end_cycle();
      int count;

      if (entropy_ends) begin
        entropy_next++;
        settle_entropy();
      end
      if (intra_ends)
        intra_next++;
      if (vector_ends) begin
        vector_next++;
        vector_words = 0;
      end

      count = 0;
      while (retired < pairs.size() && intra_next >= 2 * retired + 2 && vector_next >= 2 * retired + 2) begin
        retired++;
        count++;
      end
      return count;
    endfunction

    // WRITE-BACKS

    static function bit edge_block(int block);
      return (block % 4 == 3) || (block / 4 == 3);
    endfunction

    function void entropy_writeback(logic [95:0] word);
      int block;
      int mb;

      mb = entropy_current;
      if (mb < 0) begin
        error("entropy write-back accepted with no current macroblock");
        return;
      end

      if (word[95]) begin
        records[mb].flags[15:2] = word[13:0];
        records[mb].cbf_dc = word[16:14];
        for (int i = 0; i < 4; i++) begin
          records[mb].chroma_coeffs[0][i] = word[17 + 5 * i +: 5];
          records[mb].chroma_coeffs[1][i] = word[37 + 5 * i +: 5];
        end
        entropy_ends = 1;
        return;
      end

      block = int'(word[3:0]);
      if (!edge_block(block))
        return;
      records[mb].blocks[block].mvd[0] = word[10:4];
      records[mb].blocks[block].mvd[1] = word[17:11];
      records[mb].blocks[block].mvd[2] = word[24:18];
      records[mb].blocks[block].mvd[3] = word[31:25];
      records[mb].blocks[block].coeffs = word[36:32];
      records[mb].blocks[block].ref_index[0] = word[42:37];
      records[mb].blocks[block].ref_index[1] = word[48:43];
      records[mb].blocks[block].direct = word[49];
    endfunction

    function void intra_writeback(logic [31:0] word);
      int row;
      int mb;

      mb = intra_current;
      if (mb < 0) begin
        error("intra write-back accepted with no current macroblock");
        return;
      end

      row = int'(word[17:16]);
      for (int x = 0; x < 4; x++)
        if (edge_block(row * 4 + x))
          records[mb].blocks[row * 4 + x].mode = word[4 * x +: 4];
      if (word[18])
        intra_ends = 1;
    endfunction

    function void vector_writeback(logic [63:0] word);
      int block;
      int mb;

      mb = vector_current;
      if (mb < 0) begin
        error("vector write-back accepted with no current macroblock");
        return;
      end

      block = vector_words;
      vector_words++;
      if (block == 15)
        vector_ends = 1;
      if (!edge_block(block))
        return;
      records[mb].blocks[block].mvx[0] = word[13:0];
      records[mb].blocks[block].mvy[0] = word[25:14];
      records[mb].blocks[block].ref_index[0] = word[31:26];
      records[mb].blocks[block].mvx[1] = word[45:32];
      records[mb].blocks[block].mvy[1] = word[57:46];
      records[mb].blocks[block].ref_index[1] = word[63:58];
    endfunction

    function string describe(int mb);
      pair_info pair;

      if (mb < 0 || mb / 2 >= pairs.size())
        return "no macroblock";
      pair = pairs[mb / 2];
      return $sformatf("%s %s macroblock of pair (%0d, %0d), slice start %0d%s", pair.field ? "field" : "frame",
                       mb % 2 ? "bottom" : "top", pair.column, pair.row, pair.slice_start,
                       neighbor_kinds(mb / 2));
    endfunction

    function string neighbor_kinds(int pair);
      string text;
      int offsets[4];
      string names[4];

      offsets = '{1, pairs[pair].width, pairs[pair].width - 1, pairs[pair].width + 1};
      names = '{"A", "B", "C", "D"};
      text = "";
      for (int i = 0; i < 4; i++)
        if (pair - offsets[i] >= 0)
          text = {text, $sformatf(", %s %s", names[i], pairs[pair - offsets[i]].field ? "field" : "frame")};
      return text;
    endfunction

    // NEIGHBOR LOCATIONS

    function neighbor locate(int mb, int xn, int yn, int size);
      neighbor result;
      pair_info current;
      bit top;
      bit frame;
      bit other_frame;
      int column;
      int row;
      int address;
      int pair;
      int part;
      int ym;

      result = '0;
      current = pairs[mb / 2];
      top = (mb % 2 == 0);
      frame = !current.field;

      if (xn >= 0 && xn < size && yn >= 0 && yn < size) begin
        result.status = INSIDE;
        return result;
      end
      if (yn >= size || (xn >= size && yn >= 0))
        return result;
      if (xn >= size && frame && !top)
        return result;

      // Neighbor pair
      column = current.column;
      row = current.row;
      if (xn < 0 && yn >= 0) begin
        column = column - 1;
      end else if (xn < 0) begin
        column = column - 1;
        if (!(frame && !top))
          row = row - 1;
      end else if (xn < size) begin
        if (!(frame && !top))
          row = row - 1;
      end else begin
        column = column + 1;
        row = row - 1;
      end

      if (column < 0 || column >= current.width || row < 0)
        return result;
      address = row * current.width + column;
      if (address < current.slice_start)
        return result;
      pair = mb / 2 - (current.address - address);
      if (pair < 0) begin
        error($sformatf("neighbor pair address %0d precedes the picture", address));
        return result;
      end
      other_frame = !pairs[pair].field;

      // Table 6-4
      if (xn < 0 && yn < 0) begin
        if (frame) begin
          if (top) begin
            part = 1;
            ym = yn;
          end else if (other_frame) begin
            part = 0;
            ym = yn;
          end else begin
            part = 0;
            ym = (yn + size) >> 1;
          end
        end else begin
          if (top && other_frame) begin
            part = 1;
            ym = 2 * yn;
          end else if (top) begin
            part = 0;
            ym = yn;
          end else begin
            part = 1;
            ym = yn;
          end
        end
      end else if (xn < 0) begin
        if (frame && top) begin
          if (other_frame) begin
            part = 0;
            ym = yn;
          end else begin
            part = yn % 2;
            ym = yn >> 1;
          end
        end else if (frame) begin
          if (other_frame) begin
            part = 1;
            ym = yn;
          end else begin
            part = yn % 2;
            ym = (yn + size) >> 1;
          end
        end else if (top) begin
          if (other_frame && yn < size / 2) begin
            part = 0;
            ym = yn << 1;
          end else if (other_frame) begin
            part = 1;
            ym = (yn << 1) - size;
          end else begin
            part = 0;
            ym = yn;
          end
        end else begin
          if (other_frame && yn < size / 2) begin
            part = 0;
            ym = (yn << 1) + 1;
          end else if (other_frame) begin
            part = 1;
            ym = (yn << 1) + 1 - size;
          end else begin
            part = 1;
            ym = yn;
          end
        end
      end else begin
        if (frame && top) begin
          part = 1;
          ym = yn;
        end else if (frame) begin
          part = 0;
          ym = yn;
        end else if (top && other_frame) begin
          part = 1;
          ym = 2 * yn;
        end else if (top) begin
          part = 0;
          ym = yn;
        end else begin
          part = 1;
          ym = yn;
        end
      end

      result.status = AVAILABLE;
      result.macroblock = 2 * pair + part;
      result.x = (xn + size) % size;
      result.y = (ym + size) % size;
      return result;
    endfunction

    // SCALING

    // Relation of the current macroblock to its neighbor: 1 frame over field, 2 field over frame.
    function int relation(int mb, neighbor other);
      bit current_field;
      bit other_field;

      current_field = pairs[mb / 2].field;
      other_field = records[other.macroblock].flags[0];
      if (!current_field && other_field)
        return 1;
      if (current_field && !other_field)
        return 2;
      return 0;
    endfunction

    static function logic [15:0] scale_mvy(logic [11:0] mvy, int kind);
      int value;

      value = int'($signed(mvy));
      if (kind == 1)
        value = value * 2;
      else if (kind == 2)
        value = value / 2;
      return value[15:0];
    endfunction

    static function logic [7:0] scale_ref(logic [5:0] ref_index, int kind);
      int value;

      value = int'($signed(ref_index));
      if (value != -1) begin
        if (kind == 1)
          value = value / 2;
        else if (kind == 2)
          value = value * 2;
      end
      return value[7:0];
    endfunction

    static function logic [6:0] scale_mvd(logic [6:0] mvd, int kind);
      int value;

      value = int'(mvd);
      if (kind == 1)
        value = (value * 2 > 127) ? 127 : value * 2;
      else if (kind == 2)
        value = value / 2;
      return value[6:0];
    endfunction

    // RESPONSES

    function logic [59:0] entropy_field(int mb, neighbor other, int component);
      logic [59:0] field;
      macroblock_record record;
      block_record block;
      int kind;
      int threshold;
      bit predicted;

      field = '0;
      field[1:0] = other.status;
      if (other.status != AVAILABLE)
        return field;

      record = records[other.macroblock];
      kind = relation(mb, other);
      field[17:2] = record.flags;
      field[20:18] = record.cbf_dc;

      if (component != 0) begin
        field[25:21] = record.chroma_coeffs[component - 1][(other.y / 4) * 2 + other.x / 4];
        return field;
      end

      block = record.blocks[(other.y / 4) * 4 + other.x / 4];
      threshold = (kind == 1) ? 1 : 0;
      field[25:21] = block.coeffs;
      field[29:26] = block.mode;
      field[36:30] = block.mvd[0];
      field[43:37] = scale_mvd(block.mvd[1], kind);
      field[50:44] = block.mvd[2];
      field[57:51] = scale_mvd(block.mvd[3], kind);

      // condTermFlagN: skipped, intra and direct neighbors count as reference index 0
      predicted = !record.flags[1] && !record.flags[2] && !record.flags[14] && !block.direct;
      field[58] = predicted && int'($signed(block.ref_index[0])) > threshold;
      field[59] = predicted && int'($signed(block.ref_index[1])) > threshold;
      return field;
    endfunction

    function logic [127:0] entropy_response(logic [15:0] request);
      if (entropy_current < 0) begin
        error("entropy request accepted with no current macroblock");
        return {request[15:8], 120'b0};
      end
      return entropy_answer(entropy_current, request);
    endfunction

    function logic [127:0] entropy_answer(int mb, logic [15:0] request);
      logic [127:0] response;
      int component;
      int x;
      int y;
      int size;

      response = '0;
      response[127:120] = request[15:8];

      component = int'(request[5:4]);
      if (component == 3)
        component = 2;
      if (component == 0) begin
        x = int'(request[1:0]);
        y = int'(request[3:2]);
        size = 16;
      end else begin
        x = int'(request[0]);
        y = int'(request[2]);
        size = 8;
      end

      response[59:0] = entropy_field(mb, locate(mb, 4 * x - 1, 4 * y, size), component);
      response[119:60] = entropy_field(mb, locate(mb, 4 * x, 4 * y - 1, size), component);
      return response;
    endfunction

    function logic [11:0] intra_field(neighbor other);
      logic [11:0] field;
      macroblock_record record;
      logic [15:0] flags;

      field = '0;
      field[1:0] = other.status;
      if (other.status != AVAILABLE)
        return field;

      record = records[other.macroblock];
      flags = record.flags;
      field[2] = flags[0];
      field[3] = flags[2];
      field[4] = flags[2] && !flags[3] && !flags[4];
      field[5] = flags[4];
      field[9:6] = record.blocks[(other.y / 4) * 4 + other.x / 4].mode;
      field[10] = flags[5];
      field[11] = flags[3];
      return field;
    endfunction

    function logic [47:0] vector_field(int mb, neighbor other, int list);
      logic [47:0] field;
      macroblock_record record;
      block_record block;
      int index;
      int kind;

      field = '0;
      field[1:0] = other.status;
      if (other.status != AVAILABLE)
        return field;

      record = records[other.macroblock];
      index = (other.y / 4) * 4 + other.x / 4;
      block = record.blocks[index];
      kind = relation(mb, other);
      field[2] = record.flags[0];
      field[3] = record.flags[2];
      field[11:4] = scale_ref(block.ref_index[list], kind);
      field[27:12] = {{2{block.mvx[list][13]}}, block.mvx[list]};
      field[43:28] = scale_mvy(block.mvy[list], kind);
      field[47:44] = index[3:0];
      return field;
    endfunction

    // Partition requests name A, B, C and D, in that order.
    function void partition_neighbors(int mb, logic [7:0] request, output neighbor found[4]);
      int x;
      int y;
      int w;

      x = int'(request[1:0]);
      y = int'(request[3:2]);
      w = int'(request[5:4]) + 1;
      found[0] = locate(mb, 4 * x - 1, 4 * y, 16);
      found[1] = locate(mb, 4 * x, 4 * y - 1, 16);
      found[2] = locate(mb, 4 * (x + w), 4 * y - 1, 16);
      found[3] = locate(mb, 4 * x - 1, 4 * y - 1, 16);
    endfunction

    function logic [47:0] intra_response(logic [7:0] request);
      if (intra_current < 0) begin
        error("intra request accepted with no current macroblock");
        return '0;
      end
      return intra_answer(intra_current, request);
    endfunction

    function logic [47:0] intra_answer(int mb, logic [7:0] request);
      logic [47:0] response;
      neighbor found[4];

      response = '0;
      partition_neighbors(mb, request, found);
      for (int i = 0; i < 4; i++)
        response[12 * i +: 12] = intra_field(found[i]);
      return response;
    endfunction

    function logic [191:0] vector_response(logic [7:0] request);
      if (vector_current < 0) begin
        error("vector request accepted with no current macroblock");
        return '0;
      end
      return vector_answer(vector_current, request);
    endfunction

    function logic [191:0] vector_answer(int mb, logic [7:0] request);
      logic [191:0] response;
      neighbor found[4];

      response = '0;
      partition_neighbors(mb, request, found);
      for (int i = 0; i < 4; i++)
        response[48 * i +: 48] = vector_field(mb, found[i], int'(request[6]));
      return response;
    endfunction

  endclass

endpackage
