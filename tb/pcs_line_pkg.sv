// PCS line transmitter

package pcs_line_pkg;

  // Line format
  localparam int FRAME_SYMBOLS = 1216;
  localparam int POSITIONS     = 1152;
  localparam int MESSAGE_BITS  = 1064;
  localparam int PARITY_BITS   = 88;
  localparam int FRAME_BLOCKS  = 68;
  localparam int STREAM_BITS   = 4432;
  localparam logic [31:0] HEADER_WORD = 32'hECC78A4A;
  localparam logic [31:0] PILOT_WORD  = 32'h2BD1C66A;
  localparam logic [7:0]  LEVEL_HIGH  = 8'd120;
  localparam logic [7:0]  LEVEL_LOW   = 8'h88;
  localparam logic [7:0]  IDLE_SYMBOL = 8'h00;
  localparam logic [7:0]  MARKER_TYPE = 8'h1E;

  // What the scoreboard expects of a frame
  typedef enum int {
    EXPECT_MUST,      // delivered whole
    EXPECT_LOSE,      // may be lost, and a loss counts in counter 2
    EXPECT_OPTIONAL,  // may be missing, and is not counted
    EXPECT_NONE       // never written, so not queued at all
  } expect_kind;

  // Field, code and scrambler tables
  int          gf_exp[4094];
  int          gf_log[2048];
  logic [88:0] generator;
  logic [63:0] keystream[FRAME_BLOCKS];
  logic [7:0]  control_types[15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
                                     8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit valid_type(logic [7:0] value);
    foreach (control_types[i]) if (control_types[i] == value) return 1;
    return 0;
  endfunction

  // Return the frame symbol index of codeword position j
  function automatic int symbol_index(int position);
    int block  = position / 64 + 1;
    int row    = (position % 64) / 8;
    int record = position % 8;
    return 64 * block + 16 * (record / 2) + 2 * row + (record % 2);
  endfunction

  function automatic void init_tables();
    int value = 1;
    logic [57:0] state = '1;

    // Build GF(2^11) with p(x) = x^11 + x^2 + 1
    for (int power = 0; power < 2047; power++) begin
      gf_exp[power] = value;
      gf_exp[power + 2047] = value;
      gf_log[value] = power;
      value = value << 1;
      if (value & 'h800) value = value ^ 'h805;
    end

    // Multiply the minimal polynomials of alpha, alpha^3, ..., alpha^15
    generator = 89'd1;
    for (int exponent = 1; exponent < 16; exponent += 2) begin
      int          coefficient[12];
      int          degree = 0;
      int          power = exponent;
      logic [11:0] minimal = '0;
      logic [88:0] product = '0;
      foreach (coefficient[i]) coefficient[i] = 0;
      coefficient[0] = 1;
      do begin
        int root = gf_exp[power];
        for (int i = degree + 1; i > 0; i--) coefficient[i] = coefficient[i - 1] ^ gf_mul(root, coefficient[i]);
        coefficient[0] = gf_mul(root, coefficient[0]);
        degree++;
        power = (power * 2) % 2047;
      end while (power != exponent);
      for (int i = 0; i <= degree; i++) minimal[i] = coefficient[i][0];
      for (int i = 0; i <= degree; i++) if (minimal[i]) product = product ^ (generator << i);
      generator = product;
    end

    // Run the frame keystream from the all-ones state
    for (int block = 0; block < FRAME_BLOCKS; block++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        logic key = state[57] ^ state[38];
        state = {state[56:0], key};
        keystream[block][bit_index] = key;
      end
    end
  endfunction

  // Stimulus random numbers, independent of $urandom
  class line_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int permille);
      return range(0, 999) < permille;
    endfunction
  endclass

  // One frame on the line, or an idle gap when idle_symbols is set
  class line_frame;
    int          tap;
    int          number;
    string       name;
    int          idle_symbols;
    logic [64:0] blocks[FRAME_BLOCKS];
    logic [2:0]  flags[FRAME_BLOCKS];
    logic [3:0]  labels[POSITIONS];
    logic [7:0]  symbols[FRAME_SYMBOLS];
    int          level1_roots;
    int          level2_roots;
    int          uncorrectable;
    int          pilot_errors;
    int          block_errors;
    expect_kind  outcome;
    bit          gap;
    bit          delivered;
    realtime     start_time;
    realtime     end_time;
    longint      start_cycle;

    function new();
      tap = 0;
      number = -1;
      name = "random";
      idle_symbols = 0;
      level1_roots = 0;
      level2_roots = 0;
      uncorrectable = 0;
      pilot_errors = 0;
      block_errors = 0;
      outcome = EXPECT_MUST;
      gap = 0;
      delivered = 0;
      start_time = 0;
      end_time = 0;
      start_cycle = 0;
    endfunction

    function int length();
      return idle_symbols > 0 ? idle_symbols : FRAME_SYMBOLS;
    endfunction

    // Draw random blocks; the marker type is kept for the marked blocks alone
    function void random_blocks(line_random rng, int control_permille, int bad_type_permille);
      for (int k = 0; k < FRAME_BLOCKS; k++) begin
        logic [64:0] value = {1'b0, rng.next()};
        if (rng.chance(control_permille)) begin
          logic [7:0] block_type;
          if (rng.chance(bad_type_permille)) begin
            do block_type = 8'(rng.range(0, 255)); while (valid_type(block_type));
          end else begin
            block_type = control_types[rng.range(1, 14)];
          end
          value[64] = 1'b1;
          value[7:0] = block_type;
        end
        blocks[k] = value;
      end
    endfunction

    function void set_marker(int k);
      blocks[k][64] = 1'b1;
      blocks[k][7:0] = MARKER_TYPE;
    endfunction

    function void expect_transmitted();
      block_errors = 0;
      for (int k = 0; k < FRAME_BLOCKS; k++) begin
        flags[k] = (blocks[k][64] && !valid_type(blocks[k][7:0])) ? 3'b100 : 3'b000;
        if (flags[k][2]) block_errors++;
      end
    endfunction

    // Scramble, cut into positions and encode both levels
    function void encode();
      bit          stream[STREAM_BITS];
      bit          level1[POSITIONS];
      bit          level2[POSITIONS];
      logic [1:0]  upper[POSITIONS];
      logic [87:0] remainder1 = '0;
      logic [87:0] remainder2 = '0;
      int          cursor = 0;

      foreach (stream[i]) stream[i] = 0;
      for (int k = 0; k < FRAME_BLOCKS; k++) begin
        logic [64:0] scrambled = blocks[k] ^ {1'b0, keystream[k]};
        stream[65 * k] = scrambled[64];
        for (int i = 0; i < 64; i++) stream[65 * k + 1 + i] = scrambled[i];
      end

      for (int j = 0; j < POSITIONS; j++) begin
        if (j < MESSAGE_BITS) begin
          level1[j] = stream[cursor];
          level2[j] = stream[cursor + 1];
          cursor += 2;
        end
        upper[j] = {stream[cursor + 1], stream[cursor]};
        cursor += 2;
      end

      for (int j = 0; j < MESSAGE_BITS; j++) begin
        logic feedback1 = level1[j] ^ remainder1[87];
        logic feedback2 = level2[j] ^ remainder2[87];
        remainder1 = {remainder1[86:0], 1'b0} ^ (feedback1 ? generator[87:0] : 88'd0);
        remainder2 = {remainder2[86:0], 1'b0} ^ (feedback2 ? generator[87:0] : 88'd0);
      end
      for (int i = 0; i < PARITY_BITS; i++) begin
        level1[MESSAGE_BITS + i] = remainder1[87 - i];
        level2[MESSAGE_BITS + i] = remainder2[87 - i];
      end

      for (int j = 0; j < POSITIONS; j++) labels[j] = {upper[j], level2[j], level1[j]};
    endfunction

    // Place header, pilot and data levels with noise in -bound..+bound
    function void modulate(line_random rng, int bound);
      for (int i = 0; i < 32; i++) begin
        symbols[i] = HEADER_WORD[31 - i] ? LEVEL_HIGH : LEVEL_LOW;
        symbols[32 + i] = PILOT_WORD[31 - i] ? LEVEL_HIGH : LEVEL_LOW;
      end
      for (int j = 0; j < POSITIONS; j++) begin
        int noise = bound > 0 ? rng.range(-bound, bound > 7 ? 7 : bound) : 0;
        symbols[symbol_index(j)] = 8'(16 * int'(labels[j]) - 120 + noise);
      end
    endfunction

    // Move a symbol so that the receiver reads the chosen label bits wrong
    // Written without branches: Verilator 5.046 loses local assignments made inside if blocks of this method.
    function logic [7:0] error_value(line_random rng, int label, bit level1_error, bit level2_error);
      bit both = level1_error && level2_error;
      int step = (both || level1_error) ? 1 : 2;
      bit down = both ? label + 2 > 15 : (label + step > 15 || (label - step >= 0 && rng.chance(500)));
      int moved = down ? label - step : label + step;
      bit negative = both ? down : !down;
      int residual = negative ? rng.range(-8, -1) : rng.range(0, 7);
      return 8'(16 * moved - 120 + residual);
    endfunction

    // Put errors on distinct positions, sharing some between the levels
    function void inject(line_random rng, int level1_count, int level2_count, int shared);
      bit first[POSITIONS];
      bit second[POSITIONS];
      int placed;
      foreach (first[j]) begin
        first[j] = 0;
        second[j] = 0;
      end
      placed = 0;
      while (placed < level1_count) begin
        int j = rng.range(0, POSITIONS - 1);
        if (!first[j]) begin
          first[j] = 1;
          placed++;
        end
      end
      placed = 0;
      while (placed < level2_count) begin
        int j = rng.range(0, POSITIONS - 1);
        if (!second[j] && (placed < shared ? first[j] : !first[j])) begin
          second[j] = 1;
          placed++;
        end
      end
      for (int j = 0; j < POSITIONS; j++) begin
        if (first[j] || second[j]) symbols[symbol_index(j)] = error_value(rng, int'(labels[j]), first[j], second[j]);
      end
      level1_roots += level1_count;
      level2_roots += level2_count;
    endfunction

    // Flip the signs of distinct header or pilot symbols
    function void flip_signs(line_random rng, int first_symbol, int count);
      bit done[32];
      int placed = 0;
      foreach (done[i]) done[i] = 0;
      while (placed < count) begin
        int i = rng.range(0, 31);
        if (!done[i]) begin
          done[i] = 1;
          symbols[first_symbol + i] = symbols[first_symbol + i] == LEVEL_HIGH ? LEVEL_LOW : LEVEL_HIGH;
          placed++;
        end
      end
    endfunction

    function void pilot_flips(line_random rng, int count);
      flip_signs(rng, 32, count);
      pilot_errors += count;
    endfunction

    function void header_flips(line_random rng, int count);
      flip_signs(rng, 0, count);
    endfunction
  endclass

endpackage
