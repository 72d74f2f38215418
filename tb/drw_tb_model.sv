// Bukoba-DRW testbench picture model

package drw_tb_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONFIG_WORDS = 18;

  // structure codes of the block header
  localparam int FRAME = 0;
  localparam int TOP_FIELD = 1;
  localparam int BOTTOM_FIELD = 2;
  localparam int RESERVED_STRUCTURE = 3;

  // register offset of each configuration word
  function automatic bit [11:0] config_offset(int index);
    if (index < 6)
      return 12'(8 + 4 * index);
    return 12'(64 + 4 * (index - 6));
  endfunction

  // bits that a configuration register keeps
  function automatic bit [31:0] config_mask(int index);
    if (index == 0)
      return 32'h007f_007f;
    if (index <= 3)
      return 32'hffff_fffc;
    if (index <= 5)
      return 32'h0000_fffc;
    return 32'h00ff_ffff;
  endfunction

  // configuration word at a register offset, or -1
  function automatic int config_index(bit [11:0] offset);
    int word;
    word = int'(offset) & 'hffc;
    if (word >= 'h008 && word <= 'h01c)
      return (word - 'h008) / 4;
    if (word >= 'h040 && word <= 'h06c)
      return 6 + (word - 'h040) / 4;
    return -1;
  endfunction

  function automatic string structure_name(int structure);
    case (structure)
      TOP_FIELD: return "top field";
      BOTTOM_FIELD: return "bottom field";
      RESERVED_STRUCTURE: return "frame (structure 3)";
      default: return "frame";
    endcase
  endfunction

  // xorshift generator, so that a seed repeats a run exactly
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // a set that sums to 128, or any three bytes
    function bit [31:0] coefficients(bit wild);
      int outer;
      int middle;
      int inner;
      if (wild)
        return {8'h00, 24'(next())};
      outer = range(-12, 12);
      middle = range(-24, 40);
      inner = 64 - outer - middle;
      return {8'h00, 8'(inner), 8'(middle), 8'(outer)};
    endfunction
  endclass

  // error count and stop
  class reporter;
    static int errors = 0;
    static int limit = 25;

    static function void fail(string message, longint cycle);
      errors++;
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= limit) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction
  endclass

  // one output sample of the 6-tap filter
  function automatic int filter_sample(int outer_pair, int middle_pair, int inner_pair, bit [31:0] coefficients);
    int outer;
    int middle;
    int inner;
    int total;
    outer = int'($signed(coefficients[7:0]));
    middle = int'($signed(coefficients[15:8]));
    inner = int'($signed(coefficients[23:16]));
    total = outer * outer_pair + middle * middle_pair + inner * inner_pair + 64;
    total = total >>> 7;
    if (total < 0)
      return 0;
    if (total > 255)
      return 255;
    return total;
  endfunction

  // decimate a plane 2:1 both ways, lines first, edges replicated
  function automatic void decimate(input byte unsigned samples[], input int columns, input int rows,
                                   input bit [31:0] horizontal, input bit [31:0] vertical,
                                   output byte unsigned result[]);
    byte unsigned lines[];
    int half;
    int tap[6];
    half = columns / 2;
    lines = new[half * rows];
    result = new[half * (rows / 2)];

    // horizontal pass
    for (int y = 0; y < rows; y++) begin
      for (int j = 0; j < half; j++) begin
        for (int k = 0; k < 6; k++) begin
          int x;
          x = 2 * j - 2 + k;
          if (x < 0)
            x = 0;
          if (x > columns - 1)
            x = columns - 1;
          tap[k] = samples[y * columns + x];
        end
        lines[y * half + j] = 8'(filter_sample(tap[0] + tap[5], tap[1] + tap[4], tap[2] + tap[3], horizontal));
      end
    end

    // vertical pass
    for (int i = 0; i < rows / 2; i++) begin
      for (int j = 0; j < half; j++) begin
        for (int k = 0; k < 6; k++) begin
          int y;
          y = 2 * i - 2 + k;
          if (y < 0)
            y = 0;
          if (y > rows - 1)
            y = rows - 1;
          tap[k] = lines[y * half + j];
        end
        result[i * half + j] = 8'(filter_sample(tap[0] + tap[5], tap[1] + tap[4], tap[2] + tap[3], vertical));
      end
    end
  endfunction

  // one picture: its registers, its samples, and what the block must write
  class picture;
    int id;
    string name;
    int width;
    int height;
    int structure;
    bit [31:0] config_words[CONFIG_WORDS];
    byte unsigned luma[];
    byte unsigned cb[];
    byte unsigned cr[];
    bit [83:0] case_beats[];
    int gap_before[];

    bit [31:0] expected[bit [31:0]];
    int tags[bit [31:0]];
    bit written[bit [31:0]];
    int remaining;
    int aliased;

    bit committed;
    int commit_epoch;
    int commit_core_resets;
    int programs;
    bit started;
    bit sent;
    bit done;
    bit abandoned;
    longint start_cycle;
    longint done_cycle;
    int beats_taken;

    function new(int id, int width, int height, int structure);
      this.id = id;
      this.width = width;
      this.height = height;
      this.structure = structure;
      name = $sformatf("%0dx%0d %s", width, height, structure_name(structure));
      luma = new[256 * width * height];
      cb = new[64 * width * height];
      cr = new[64 * width * height];
      gap_before = new[beats()];
      foreach (gap_before[i])
        gap_before[i] = 0;
      foreach (config_words[i])
        config_words[i] = 0;
      programs = 0;
      config_words[0] = {9'd0, 7'(height - 1), 9'd0, 7'(width - 1)};
    endfunction

    function int beats();
      return 48 * width * height;
    endfunction

    function int blocks();
      return 6 * width * height;
    endfunction

    function int columns(int plane);
      return plane == 0 ? 16 * width : 8 * width;
    endfunction

    function int rows(int plane);
      return plane == 0 ? 16 * height : 8 * height;
    endfunction

    function int sample(int plane, int x, int y);
      if (plane == 0)
        return luma[y * 16 * width + x];
      if (plane == 1)
        return cb[y * 8 * width + x];
      return cr[y * 8 * width + x];
    endfunction

    function void set_sample(int plane, int x, int y, int value);
      if (plane == 0)
        luma[y * 16 * width + x] = 8'(value);
      else if (plane == 1)
        cb[y * 8 * width + x] = 8'(value);
      else
        cr[y * 8 * width + x] = 8'(value);
    endfunction

    // plane, left column and top line of a beat
    function void beat_place(int index, output int plane, output int x, output int y);
      int macroblock;
      int block;
      int row;
      macroblock = index / 48;
      block = (index / 8) % 6;
      row = index % 8;
      if (block < 4) begin
        plane = 0;
        x = 16 * (macroblock % width) + 8 * (block % 2);
        y = 16 * (macroblock / width) + 8 * (block / 2) + row;
      end else begin
        plane = block - 3;
        x = 8 * (macroblock % width);
        y = 8 * (macroblock / width) + row;
      end
    endfunction

    // header and data of a beat, {in_hdr, in_data}
    function bit [83:0] beat(int index);
      bit [19:0] header;
      bit [63:0] data;
      int plane;
      int x;
      int y;
      if (case_beats.size() > 0)
        return case_beats[index];
      beat_place(index, plane, x, y);
      for (int c = 0; c < 8; c++)
        data[8 * c +: 8] = 8'(sample(plane, x + c, y));
      header[2:0] = 3'((index / 8) % 6);
      header[9:3] = 7'((index / 48) % width);
      header[16:10] = 7'((index / 48) / width);
      header[18:17] = 2'(structure);
      header[19] = index % 8 == 0;
      return {header, data};
    endfunction

    // expected writes from the whole-picture filter and the frame-store layout
    function void compute();
      int set_offset;
      expected.delete();
      tags.delete();
      written.delete();
      aliased = 0;
      set_offset = structure == TOP_FIELD || structure == BOTTOM_FIELD ? structure : 0;
      for (int plane = 0; plane < 3; plane++) begin
        byte unsigned source[];
        byte unsigned result[];
        int set;
        int half;
        bit [31:0] base;
        bit [31:0] pitch;
        if (plane == 0)
          source = luma;
        else if (plane == 1)
          source = cb;
        else
          source = cr;
        set = (plane == 0 ? 0 : 3) + set_offset;
        decimate(source, columns(plane), rows(plane), config_words[6 + 2 * set], config_words[7 + 2 * set], result);
        base = config_words[1 + plane] & 32'hffff_fffc;
        pitch = config_words[plane == 0 ? 4 : 5] & 32'h0000_fffc;
        half = columns(plane) / 2;
        for (int line = 0; line < rows(plane) / 2; line++) begin
          bit [31:0] frame_line;
          frame_line = set_offset == 0 ? 32'(line) : 32'(2 * line + set_offset - 1);
          for (int word = 0; word < half / 4; word++) begin
            bit [31:0] address;
            bit [31:0] data;
            address = base + frame_line * pitch + 32'(4 * word);
            for (int k = 0; k < 4; k++)
              data[8 * k +: 8] = result[line * half + 4 * word + k];
            if (expected.exists(address))
              aliased++;
            expected[address] = data;
            tags[address] = (plane << 24) | (line << 12) | word;
          end
        end
      end
      remaining = expected.num();
    endfunction

    // bases, pitches and sets, with the planes apart and the address space allowed to wrap
    function void random_config(random_source rng, bit wild);
      bit [31:0] luma_pitch;
      bit [31:0] chroma_pitch;
      bit [31:0] luma_size;
      bit [31:0] chroma_size;
      bit [31:0] base;
      int lines;
      lines = structure == TOP_FIELD || structure == BOTTOM_FIELD ? 2 : 1;
      luma_pitch = 32'(8 * width + 4 * rng.range(0, 48));
      chroma_pitch = 32'(4 * width + 4 * rng.range(0, 48));
      luma_size = luma_pitch * 32'(8 * height * lines);
      chroma_size = chroma_pitch * 32'(4 * height * lines);
      base = rng.next() & 32'hffff_fffc;
      if (rng.chance(50)) begin
        config_words[1] = base;
        config_words[2] = base + luma_size + 32'(4 * rng.range(0, 64));
        config_words[3] = config_words[2] + chroma_size + 32'(4 * rng.range(0, 64));
      end else begin
        config_words[3] = base;
        config_words[2] = base + chroma_size + 32'(4 * rng.range(0, 64));
        config_words[1] = config_words[2] + chroma_size + 32'(4 * rng.range(0, 64));
      end
      config_words[4] = luma_pitch;
      config_words[5] = chroma_pitch;
      for (int i = 6; i < CONFIG_WORDS; i++)
        config_words[i] = rng.coefficients(wild && rng.chance(50));
    endfunction

    // given pitches, with the planes in a row that crosses 2^32 at a random point
    function void wrap_config(random_source rng, bit [31:0] luma_pitch, bit [31:0] chroma_pitch);
      bit [31:0] luma_size;
      bit [31:0] chroma_size;
      bit [31:0] span;
      int lines;
      lines = structure == TOP_FIELD || structure == BOTTOM_FIELD ? 2 : 1;
      luma_size = luma_pitch * 32'(8 * height * lines);
      chroma_size = chroma_pitch * 32'(4 * height * lines);
      span = luma_size + 2 * chroma_size;
      config_words[1] = 32'h0 - ((32'd4 + rng.next() % (span - 32'd8)) & 32'hffff_fffc);
      config_words[2] = config_words[1] + luma_size;
      config_words[3] = config_words[2] + chroma_size;
      config_words[4] = luma_pitch;
      config_words[5] = chroma_pitch;
    endfunction

    // samples: noise, ramps with noise, or hard extremes
    function void fill_samples(random_source rng, int style);
      for (int plane = 0; plane < 3; plane++) begin
        for (int y = 0; y < rows(plane); y++) begin
          for (int x = 0; x < columns(plane); x++) begin
            int value;
            case (style)
              1: value = (3 * x + 5 * y + plane * 40 + rng.range(0, 24)) % 256;
              2: value = rng.chance(50) ? 0 : 255;
              default: value = rng.range(0, 255);
            endcase
            set_sample(plane, x, y, value);
          end
        end
      end
    endfunction

    function string place(bit [31:0] address);
      int tag;
      if (!tags.exists(address))
        return "outside the picture";
      tag = tags[address];
      if (tag >> 24 == 0)
        return $sformatf("luma line %0d word %0d", (tag >> 12) & 'hfff, tag & 'hfff);
      return $sformatf("%s line %0d word %0d", tag >> 24 == 1 ? "Cb" : "Cr", (tag >> 12) & 'hfff, tag & 'hfff);
    endfunction
  endclass

  // a request to the register software or the reset driver, with its results
  class operation;
    int kind;
    picture target;
    picture list[$];
    bit [11:0] offset;
    bit [31:0] value;
    int expectation;
    real low_ns;
    bit [31:0] read_data;
    bit error;
    int waits;
    bit accepted;
    bit aborted;
    bit done;

    function new(int kind);
      this.kind = kind;
      done = 1'b0;
    endfunction
  endclass


endpackage
