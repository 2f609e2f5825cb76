// Arithmetic of GF(2^8) and constants of the RS(20,16) code.
package gf_pkg;

  typedef logic [7:0] gf_t;

  localparam logic [7:0] FIELD_POLY_LOW = 8'h1d;  // x^8 + x^4 + x^3 + x^2 + 1
  localparam int         DEVICES        = 20;
  localparam int         PAYLOAD_BYTES  = 16;
  localparam int         PARITY_BYTES   = 4;

  // FIELD OPERATIONS
  function automatic gf_t gf_times_x(gf_t a);
    return {a[6:0], 1'b0} ^ (FIELD_POLY_LOW & {8{a[7]}});
  endfunction

  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t product;
    gf_t partial;
    product = '0;
    partial = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (partial & {8{b[i]}});
      partial = gf_times_x(partial);
    end
    return product;
  endfunction

  function automatic logic [254:0][7:0] alpha_table();
    logic [254:0][7:0] table_value;
    gf_t               power;
    power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      table_value[i] = power;
      power          = gf_times_x(power);
    end
    return table_value;
  endfunction

  localparam logic [254:0][7:0] ALPHA = alpha_table();

  function automatic gf_t gf_alpha_pow(int exponent);
    return ALPHA[((exponent % 255) + 255) % 255];
  endfunction

  // Squaring is linear, so it is written as a sum of constants to keep it off the multiplier.
  function automatic gf_t gf_square(gf_t a);
    gf_t result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result ^ (gf_alpha_pow(2 * i) & {8{a[i]}});
    end
    return result;
  endfunction

  // INVERSION IN A COMPOSITE FIELD
  // The inverse is taken in GF((2^4)^2), which needs far fewer gates than a 256-entry table. GF(16)
  // uses w^4 + w + 1, and the extension y^2 + y + w^3, with an element written h y + l (h in the high
  // nibble). There 0x21 is a root of x^8 + x^4 + x^3 + x^2 + 1, so alpha^k maps to 0x21^k, and the
  // two tables below hold the images of the basis bits x^0 to x^7 in each direction.
  localparam logic [7:0][7:0] TO_COMPOSITE   = {8'h13, 8'h4f, 8'hc8, 8'h3d, 8'h2b, 8'h47, 8'h21, 8'h01};
  localparam logic [7:0][7:0] FROM_COMPOSITE = {8'hb6, 8'hd2, 8'h03, 8'hcf, 8'h44, 8'h99, 8'h4e, 8'h01};
  localparam logic [3:0]      EXTENSION_NORM = 4'h8;  // w^3

  function automatic gf_t basis_change(gf_t a, logic [7:0][7:0] columns);
    gf_t result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result = result ^ (columns[k] & {8{a[k]}});
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(logic [3:0] a, logic [3:0] b);
    logic [3:0] product;
    logic [3:0] partial;
    product = '0;
    partial = a;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (partial & {4{b[i]}});
      partial = {partial[2:0], 1'b0} ^ (4'h3 & {4{partial[3]}});
    end
    return product;
  endfunction

  function automatic logic [15:0][3:0] inverse16_table();
    logic [15:0][3:0] table_value;
    table_value = '0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (gf16_mul(4'(a), 4'(b)) == 4'h1) begin
          table_value[a] = 4'(b);
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [15:0][3:0] INVERSE16 = inverse16_table();

  // Zero has no inverse and maps to zero.
  function automatic gf_t gf_inv(gf_t a);
    gf_t        composite;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm_inverse;
    composite    = basis_change(a, TO_COMPOSITE);
    high         = composite[7:4];
    low          = composite[3:0];
    norm_inverse = INVERSE16[gf16_mul(gf16_mul(high, high), EXTENSION_NORM) ^ gf16_mul(high, low) ^ gf16_mul(low, low)];
    return basis_change({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, FROM_COMPOSITE);
  endfunction

  // CODE GEOMETRY
  // Device d carries the coefficient of x^(19-d), so its locator is alpha^(19-d).
  function automatic int locator_exponent(int device);
    return DEVICES - 1 - device;
  endfunction

  function automatic gf_t locator(int device);
    return gf_alpha_pow(locator_exponent(device));
  endfunction

  // Y^k for Y = X^-1 of a device, the Chien search point.
  function automatic gf_t chien_point(int device, int power);
    return gf_alpha_pow(255 - ((power * locator_exponent(device)) % 255));
  endfunction

  // POSITION SELECTION
  // Picks up to four set bits of a mask in parallel: the lowest, the highest, the second lowest and
  // the second highest. Each one is reported only when the mask holds enough bits for it to be
  // distinct from the others, so for up to four set bits every bit lands in exactly one slot.
  // at_least[k] is set when the mask holds more than k bits (k = 0 to 4).
  typedef struct packed {
    logic [3:0][DEVICES-1:0] slot;
    logic [4:0]              at_least;
  } selection_t;

  function automatic selection_t select_four(logic [DEVICES-1:0] mask);
    selection_t result;
    logic [DEVICES-1:0] below_one;
    logic [DEVICES-1:0] below_two;
    logic [DEVICES-1:0] above_one;
    logic [DEVICES-1:0] above_two;
    logic               seen_one;
    logic               seen_two;

    // prefix flags from the low end
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int d = 0; d < DEVICES; d++) begin
      below_one[d] = seen_one;
      below_two[d] = seen_two;
      seen_two     = seen_two | (seen_one & mask[d]);
      seen_one     = seen_one | mask[d];
    end

    // prefix flags from the high end
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int d = DEVICES - 1; d >= 0; d--) begin
      above_one[d] = seen_one;
      above_two[d] = seen_two;
      seen_two     = seen_two | (seen_one & mask[d]);
      seen_one     = seen_one | mask[d];
    end

    // slots
    result.slot[0] = mask & ~below_one;
    result.slot[1] = mask & ~above_one & below_one;
    result.slot[2] = mask & below_one & ~below_two & above_one;
    result.slot[3] = mask & above_one & ~above_two & below_two;

    // population thresholds
    result.at_least[0] = |result.slot[0];
    result.at_least[1] = |result.slot[1];
    result.at_least[2] = |result.slot[2];
    result.at_least[3] = |result.slot[3];
    result.at_least[4] = |(mask & below_two & above_two);
    return result;
  endfunction

  // ENCODER CONSTANTS
  // g(x) = (x+1)(x+a)(x+a^2)(x+a^3), monic, coefficients of x^0 to x^3
  function automatic logic [PARITY_BYTES-1:0][7:0] generator();
    logic [PARITY_BYTES:0][7:0] product;
    product    = '0;
    product[0] = 8'h01;
    for (int root = 0; root < PARITY_BYTES; root++) begin
      for (int i = PARITY_BYTES; i > 0; i--) begin
        product[i] = product[i-1] ^ gf_mul(product[i], gf_alpha_pow(root));
      end
      product[0] = gf_mul(product[0], gf_alpha_pow(root));
    end
    return product[PARITY_BYTES-1:0];
  endfunction

  function automatic logic [PAYLOAD_BYTES-1:0][PARITY_BYTES-1:0][7:0] parity_table();
    logic [PAYLOAD_BYTES-1:0][PARITY_BYTES-1:0][7:0] table_value;
    logic [PARITY_BYTES-1:0][7:0]                    remainder;
    logic [PARITY_BYTES-1:0][7:0]                    poly;
    gf_t                                             feedback;
    poly = generator();
    for (int k = 0; k < PAYLOAD_BYTES; k++) begin
      remainder    = '0;
      remainder[0] = 8'h01;
      for (int step = 0; step < DEVICES - 1 - k; step++) begin
        feedback = remainder[PARITY_BYTES-1];
        for (int i = PARITY_BYTES - 1; i > 0; i--) begin
          remainder[i] = remainder[i-1] ^ gf_mul(feedback, poly[i]);
        end
        remainder[0] = gf_mul(feedback, poly[0]);
      end
      table_value[k] = remainder;
    end
    return table_value;
  endfunction

  // PARITY_WEIGHT[k][j] is the coefficient of x^j in x^(19-k) mod g(x).
  localparam logic [PAYLOAD_BYTES-1:0][PARITY_BYTES-1:0][7:0] PARITY_WEIGHT = parity_table();

endpackage
