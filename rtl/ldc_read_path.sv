// Read datapath from the lane registers to the interpolated output pixels.
module ldc_read_path #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       l0_valid,
  input  logic [LANES-1:0]           l0_pixel,
  input  logic [LANES-1:0][3:0][4:0] l0_slot,
  input  logic [LANES-1:0][2:0]      l0_qx,
  input  logic [LANES-1:0][2:0]      l0_qy,
  input  logic [LANES-1:0]           l0_px,
  input  logic [LANES-1:0]           l0_py,
  input  logic [LANES-1:0][5:0]      l0_a,
  input  logic [LANES-1:0][5:0]      l0_b,
  input  logic [LANES-1:0][3:0]      l0_use,
  input  logic                       l0_half,
  input  logic [5:0]                 l0_word,
  input  logic                       l0_last,
  // Word position and idle lanes only matter at three lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 l0_offset,   // pixel of lane 0 in its word
  input  logic [LANES-1:0]           l0_present,  // lanes that hold an entry
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       tw_valid,
  input  logic [4:0]                 tw_slot,
  input  logic [4:0]                 tw_beat,
  input  logic [127:0]               tw_data,
  output logic                       m_line_read,
  output logic                       collision,
  output logic                       px_valid,
  output logic [16*LANES-1:0]        px_data,
  output logic                       px_half,
  output logic [5:0]                 px_word,
  output logic                       px_last,
  output logic [1:0]                 px_offset,
  output logic [LANES-1:0]           px_present
);

  if (LANES != 4 && LANES != 3) begin : g_lanes_check
    $fatal(1, "ldc_read_path: LANES must be 4 or 3");
  end

  localparam int BANKS = 16;
  localparam int QUADS = 4;
  localparam int CORNERS = 4;

  // VALID PIPELINE
  logic                  a_valid;
  logic                  m_valid;
  logic                  r_valid;
  logic                  x_valid;
  logic                  c_valid;
  logic                  h_valid;
  logic                  v_valid;
  logic [BANKS-1:0]      a_read_enable;
  logic [BANKS-1:0]      m_read_enable;
  logic                  a_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      m_valid <= 1'b0;
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      c_valid <= 1'b0;
      h_valid <= 1'b0;
      v_valid <= 1'b0;
      px_valid <= 1'b0;
      m_read_enable <= '0;
      m_line_read <= 1'b0;
    end else begin
      a_valid <= l0_valid;
      m_valid <= a_valid;
      r_valid <= m_valid;
      x_valid <= r_valid;
      c_valid <= x_valid;
      h_valid <= c_valid;
      v_valid <= h_valid;
      px_valid <= v_valid;
      m_read_enable <= a_read_enable;
      m_line_read <= a_valid & a_last;
    end
  end

  // SIDEBAND
  // Each stage's sideband is clocked when the stage ahead of it holds a valid beat.
  localparam int STAGE_A = 0;
  localparam int STAGE_M = 1;
  localparam int STAGE_R = 2;
  localparam int STAGE_X = 3;
  localparam int STAGE_C = 4;
  localparam int STAGE_H = 5;
  localparam int STAGE_V = 6;
  localparam int STAGE_P = 7;
  localparam int STAGES = 8;

  logic [STAGES-1:0] ahead_valid;
  logic [STAGES-1:0] stage_clock;

  assign ahead_valid = {v_valid, h_valid, c_valid, x_valid, r_valid, m_valid, a_valid, l0_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    ldc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (ahead_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  logic [LANES-1:0]                  a_pixel;
  logic [LANES-1:0][QUADS-1:0]       a_used;
  logic [LANES-1:0]                  a_odd_x;
  logic [LANES-1:0]                  a_odd_y;
  logic [LANES-1:0][5:0]             a_weight_a;
  logic [LANES-1:0][5:0]             a_weight_b;
  logic                              a_half;
  logic [5:0]                        a_word;
  logic [LANES-1:0][QUADS-1:0][3:0]  a_quad_bank;

  always_ff @(posedge stage_clock[STAGE_A]) begin
    a_pixel <= l0_pixel;
    a_used <= l0_use;
    a_odd_x <= l0_px;
    a_odd_y <= l0_py;
    a_weight_a <= l0_a;
    a_weight_b <= l0_b;
    a_half <= l0_half;
    a_word <= l0_word;
    a_last <= l0_last;
  end

  logic [LANES-1:0]                  m_pixel;
  logic [LANES-1:0][QUADS-1:0]       m_used;
  logic [LANES-1:0]                  m_odd_x;
  logic [LANES-1:0]                  m_odd_y;
  logic [LANES-1:0][5:0]             m_weight_a;
  logic [LANES-1:0][5:0]             m_weight_b;
  logic                              m_half;
  logic [5:0]                        m_word;
  logic                              m_last;
  logic [LANES-1:0][QUADS-1:0][3:0]  m_quad_bank;

  always_ff @(posedge stage_clock[STAGE_M]) begin
    m_pixel <= a_pixel;
    m_used <= a_used;
    m_odd_x <= a_odd_x;
    m_odd_y <= a_odd_y;
    m_weight_a <= a_weight_a;
    m_weight_b <= a_weight_b;
    m_half <= a_half;
    m_word <= a_word;
    m_last <= a_last;
    m_quad_bank <= a_quad_bank;
  end

  logic [LANES-1:0]                  r_pixel;
  logic [LANES-1:0][QUADS-1:0]       r_used;
  logic [LANES-1:0]                  r_odd_x;
  logic [LANES-1:0]                  r_odd_y;
  logic [LANES-1:0][5:0]             r_weight_a;
  logic [LANES-1:0][5:0]             r_weight_b;
  logic                              r_half;
  logic [5:0]                        r_word;
  logic                              r_last;
  logic [LANES-1:0][QUADS-1:0][3:0]  r_quad_bank;

  always_ff @(posedge stage_clock[STAGE_R]) begin
    r_pixel <= m_pixel;
    r_used <= m_used;
    r_odd_x <= m_odd_x;
    r_odd_y <= m_odd_y;
    r_weight_a <= m_weight_a;
    r_weight_b <= m_weight_b;
    r_half <= m_half;
    r_word <= m_word;
    r_last <= m_last;
    r_quad_bank <= m_quad_bank;
  end

  logic [LANES-1:0]                  x_pixel;
  logic [LANES-1:0]                  x_odd_x;
  logic [LANES-1:0]                  x_odd_y;
  logic [LANES-1:0][5:0]             x_weight_a;
  logic [LANES-1:0][5:0]             x_weight_b;
  logic                              x_half;
  logic [5:0]                        x_word;
  logic                              x_last;

  always_ff @(posedge stage_clock[STAGE_X]) begin
    x_pixel <= r_pixel;
    x_odd_x <= r_odd_x;
    x_odd_y <= r_odd_y;
    x_weight_a <= r_weight_a;
    x_weight_b <= r_weight_b;
    x_half <= r_half;
    x_word <= r_word;
    x_last <= r_last;
  end

  logic [LANES-1:0][5:0]             c_weight_a;
  logic [LANES-1:0][5:0]             c_weight_b;
  logic                              c_half;
  logic [5:0]                        c_word;
  logic                              c_last;

  always_ff @(posedge stage_clock[STAGE_C]) begin
    c_weight_a <= x_weight_a;
    c_weight_b <= x_weight_b;
    c_half <= x_half;
    c_word <= x_word;
    c_last <= x_last;
  end

  logic                              h_half;
  logic [5:0]                        h_word;
  logic                              h_last;

  always_ff @(posedge stage_clock[STAGE_H]) begin
    h_half <= c_half;
    h_word <= c_word;
    h_last <= c_last;
  end

  logic                              v_half;
  logic [5:0]                        v_word;
  logic                              v_last;

  always_ff @(posedge stage_clock[STAGE_V]) begin
    v_half <= h_half;
    v_word <= h_word;
    v_last <= h_last;
  end

  always_ff @(posedge stage_clock[STAGE_P]) begin
    px_half <= v_half;
    px_word <= v_word;
    px_last <= v_last;
  end

  // WORD POSITION
  // At four lanes a group is always word aligned and full, so nothing is carried.
  if (LANES == 4) begin : g_aligned
    assign px_offset = 2'd0;
    assign px_present = '1;
  end else begin : g_regrouped
    logic [STAGES-1:0][1:0]       offset;
    logic [STAGES-1:0][LANES-1:0] present;

    always_ff @(posedge stage_clock[STAGE_A]) begin
      offset[STAGE_A] <= l0_offset;
      present[STAGE_A] <= l0_present;
    end

    for (genvar stage = STAGE_M; stage < STAGES; stage++) begin : g_stage
      always_ff @(posedge stage_clock[stage]) begin
        offset[stage] <= offset[stage - 1];
        present[stage] <= present[stage - 1];
      end
    end

    assign px_offset = offset[STAGE_P];
    assign px_present = present[STAGE_P];
  end

  // ADDRESS STAGE
  logic [BANKS-1:0][6:0] a_read_address;

  ldc_bank_address #(
    .LANES (LANES)
  ) u_bank_address (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .l0_valid     (l0_valid),
    .l0_slot      (l0_slot),
    .l0_qx        (l0_qx),
    .l0_qy        (l0_qy),
    .l0_use       (l0_use),
    .read_enable  (a_read_enable),
    .read_address (a_read_address),
    .quad_bank    (a_quad_bank),
    .collision    (collision)
  );

  // CACHE
  logic [BANKS-1:0][63:0] bank_read_data;

  ldc_pixel_cache u_pixel_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (a_read_enable),
    .read_address (a_read_address),
    .read_data    (bank_read_data),
    .tw_valid     (tw_valid),
    .tw_slot      (tw_slot),
    .tw_beat      (tw_beat),
    .tw_data      (tw_data)
  );

  // CROSSBAR
  logic [LANES-1:0][QUADS-1:0]       r_quad_enable;
  logic [LANES-1:0][QUADS-1:0][47:0] x_quad_pixels;

  assign r_quad_enable = r_used & {(LANES * QUADS){r_valid}};

  ldc_read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (m_read_enable),
    .read_data   (bank_read_data),
    .quad_bank   (r_quad_bank),
    .quad_enable (r_quad_enable),
    .quad_pixels (x_quad_pixels)
  );

  // PIXEL SELECT
  logic [LANES-1:0][CORNERS-1:0][11:0] c_corner;

  ldc_pixel_select #(
    .LANES (LANES)
  ) u_pixel_select (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (x_valid),
    .quad_pixels (x_quad_pixels),
    .pixel       (x_pixel),
    .odd_x       (x_odd_x),
    .odd_y       (x_odd_y),
    .weight_a    (x_weight_a),
    .weight_b    (x_weight_b),
    .corner      (c_corner)
  );

  // INTERPOLATORS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] lane_pixel;

    ldc_interpolator u_interpolator (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage_enable ({v_valid, h_valid, c_valid}),
      .corner       (c_corner[lane]),
      .right_weight (c_weight_a[lane]),
      .lower_weight (c_weight_b[lane]),
      .pixel        (lane_pixel)
    );

    assign px_data[16 * lane +: 16] = {4'd0, lane_pixel};
  end

  // CHECKS
  // The registers below feed only the assertions, so synthesis must read the RTL with
  // read_slang --ignore-assertions to keep them out of the netlist.
  function automatic logic [QUADS-1:0] window_use(
    input logic       pixel,
    input logic       odd_x,
    input logic       odd_y,
    input logic [5:0] weight_a,
    input logic [5:0] weight_b
  );
    logic has_a;
    logic has_b;

    has_a = weight_a != 6'd0;
    has_b = weight_b != 6'd0;
    return {pixel & odd_x & odd_y & has_a & has_b, pixel & odd_y & has_b, pixel & odd_x & has_a, pixel};
  endfunction

  logic [LANES-1:0][QUADS-1:0]      check_use;
  logic [LANES-1:0][QUADS-1:0][3:0] check_bank;
  logic [LANES-1:0][QUADS-1:0][6:0] check_address;
  logic [LANES-1:0][QUADS-1:0]      check_lost;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      check_use[lane] = window_use(l0_pixel[lane], l0_px[lane], l0_py[lane], l0_a[lane], l0_b[lane]);
      for (int quad = 0; quad < QUADS; quad++) begin
        int column;
        int row;

        column = int'(l0_qx[lane]) + quad % 2;
        row = int'(l0_qy[lane]) + quad / 2;
        check_bank[lane][quad] = 4'(column % 4 + 4 * (row % 4));
        check_address[lane][quad] = 7'(4 * int'(l0_slot[lane][quad]) + 2 * (row % 8 / 4) + column % 8 / 4);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        check_lost[lane][quad] = 1'b0;
        for (int lower = 0; lower < lane; lower++) begin
          for (int other = 0; other < QUADS; other++) begin
            check_lost[lane][quad] |= check_use[lower][other] && check_bank[lower][other] == check_bank[lane][quad] && check_address[lower][other] != check_address[lane][quad];
          end
        end
      end
    end
  end

  // Cycle of the address stage
  logic                             s1_valid;
  logic                             s1_collision;
  logic [LANES-1:0][QUADS-1:0]      s1_use;
  logic [LANES-1:0][QUADS-1:0][3:0] s1_bank;
  logic [LANES-1:0][QUADS-1:0][6:0] s1_address;
  logic [LANES-1:0][QUADS-1:0]      s1_lost;
  logic [LANES-1:0]                 s1_pixel;
  logic [LANES-1:0]                 s1_odd_x;
  logic [LANES-1:0]                 s1_odd_y;
  logic [LANES-1:0]                 s1_has_a;
  logic [LANES-1:0]                 s1_has_b;
  logic                             s1_half;
  logic [5:0]                       s1_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_collision <= 1'b0;
    end else begin
      s1_valid <= l0_valid;
      s1_collision <= l0_valid & |(check_use & check_lost);
    end
  end

  always_ff @(posedge clk) begin
    s1_use <= check_use;
    s1_bank <= check_bank;
    s1_address <= check_address;
    s1_lost <= check_lost;
    s1_pixel <= l0_pixel;
    s1_odd_x <= l0_px;
    s1_odd_y <= l0_py;
    for (int lane = 0; lane < LANES; lane++) begin
      s1_has_a[lane] <= l0_a[lane] != 6'd0;
      s1_has_b[lane] <= l0_b[lane] != 6'd0;
    end
    s1_half <= l0_half;
    s1_word <= l0_word;
  end

  always_ff @(posedge clk) begin
    if (rst_n && l0_valid) begin
      assert (l0_use == check_use) else $error("L0 quad use flags disagree with the weights");
    end
    if (rst_n) begin
      assert (collision == s1_collision) else $error("collision pulse wrong");
    end
    if (rst_n && s1_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int quad = 0; quad < QUADS; quad++) begin
          if (s1_use[lane][quad] && !s1_lost[lane][quad]) begin
            assert (a_read_enable[s1_bank[lane][quad]] && a_read_address[s1_bank[lane][quad]] == s1_address[lane][quad])
              else $error("lane %0d quad %0d: bank %0d not read at word %0d", lane, quad, s1_bank[lane][quad], s1_address[lane][quad]);
          end
        end
      end
    end
  end

  // Cycle of the bank read data
  logic                             s2_valid;
  logic [LANES-1:0][QUADS-1:0][3:0] s2_bank;
  logic [LANES-1:0][QUADS-1:0]      s2_lost;
  logic [LANES-1:0]                 s2_pixel;
  logic [LANES-1:0]                 s2_odd_x;
  logic [LANES-1:0]                 s2_odd_y;
  logic [LANES-1:0]                 s2_has_a;
  logic [LANES-1:0]                 s2_has_b;
  logic                             s2_half;
  logic [5:0]                       s2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank <= s1_bank;
    s2_lost <= s1_lost;
    s2_pixel <= s1_pixel;
    s2_odd_x <= s1_odd_x;
    s2_odd_y <= s1_odd_y;
    s2_has_a <= s1_has_a;
    s2_has_b <= s1_has_b;
    s2_half <= s1_half;
    s2_word <= s1_word;
  end

  logic [LANES-1:0][CORNERS-1:0][11:0] check_corner;
  logic [LANES-1:0][CORNERS-1:0]       check_known;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < CORNERS; c++) begin
        logic       cx;
        logic       cy;
        logic [1:0] quad;
        logic [1:0] position;
        logic       weighted;

        cx = 1'(c % 2);
        cy = 1'(c / 2);
        quad = {s2_odd_y[lane] & cy, s2_odd_x[lane] & cx};
        position = {s2_odd_y[lane] ^ cy, s2_odd_x[lane] ^ cx};
        weighted = s2_pixel[lane] && (!cx || s2_has_a[lane]) && (!cy || s2_has_b[lane]);
        check_corner[lane][c] = weighted ? bank_read_data[s2_bank[lane][quad]][16 * position +: 12] : 12'd0;
        check_known[lane][c] = !weighted || !s2_lost[lane][quad];
      end
    end
  end

  // Cycles up to the corner registers
  logic                                s3_valid;
  logic                                s4_valid;
  logic                                s5_valid;
  logic                                s3_half;
  logic                                s4_half;
  logic                                s5_half;
  logic [5:0]                          s3_word;
  logic [5:0]                          s4_word;
  logic [5:0]                          s5_word;
  logic [LANES-1:0][CORNERS-1:0][11:0] s3_corner;
  logic [LANES-1:0][CORNERS-1:0][11:0] s4_corner;
  logic [LANES-1:0][CORNERS-1:0][11:0] s5_corner;
  logic [LANES-1:0][CORNERS-1:0]       s3_known;
  logic [LANES-1:0][CORNERS-1:0]       s4_known;
  logic [LANES-1:0][CORNERS-1:0]       s5_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_half <= s2_half;
    s4_half <= s3_half;
    s5_half <= s4_half;
    s3_word <= s2_word;
    s4_word <= s3_word;
    s5_word <= s4_word;
    s3_corner <= check_corner;
    s4_corner <= s3_corner;
    s5_corner <= s4_corner;
    s3_known <= check_known;
    s4_known <= s3_known;
    s5_known <= s4_known;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (c_valid == s5_valid) else $error("beat not at C five cycles after L0");
    end
    if (rst_n && s5_valid) begin
      assert (c_half == s5_half && c_word == s5_word) else $error("C-stage sideband wrong");
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < CORNERS; c++) begin
          assert (!s5_known[lane][c] || c_corner[lane][c] == s5_corner[lane][c])
            else $error("lane %0d corner %0d: %0d, bank word gave %0d", lane, c, c_corner[lane][c], s5_corner[lane][c]);
        end
      end
    end
  end

endmodule
