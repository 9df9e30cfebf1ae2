// Tail slicer for the echo regeneration

module fde_slicer
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             slicer_start,
  output logic             slicer_done,
  input  logic [1:0]       qam,
  input  logic [15:0]      ib,

  output logic [3:0]       wa_ren,
  output logic [3:0][9:0]  wa_raddr,
  input  logic [3:0][31:0] wa_rdata,

  output logic             dec_valid,
  output logic [2:0]       dec_i,
  output logic [2:0]       dec_q
);

  localparam logic [11:0] FIRST_POINT = 12'(BODY - HEAD);
  localparam logic [11:0] LAST_POINT = 12'(BODY - 1);
  localparam int DEPTH = 7;

  logic gclk;

  logic busy;
  logic issued_all;
  logic wait_cycle;
  logic issue;
  logic [11:0] point;
  logic [DEPTH:1] stage;
  // Packed, so that synthesis keeps these registers rather than a memory
  logic [3:1][1:0] bank;

  logic [31:0] z;
  logic signed [15:0] z_part;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic signed [31:0] total;
  logic signed [17:0] scaled;
  logic signed [11:0] y_next;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic [2:0] level_i;
  logic [2:0] level_q;
  logic corner;
  logic move_i;
  logic move_q;
  logic [11:0] mag_i;
  logic [11:0] mag_q;

  fde_clock_gate u_gate (
    .clk(clk),
    .en(busy),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Issue one read every second cycle, points 3653 to 3779
  assign issue = busy && !issued_all && !wait_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issued_all <= 1'b0;
      wait_cycle <= 1'b0;
      point <= FIRST_POINT;
      stage <= '0;
      wa_ren <= '0;
      wa_raddr <= '0;
      slicer_done <= 1'b0;
    end else begin
      slicer_done <= 1'b0;
      stage <= {stage[DEPTH-1:1], issue};
      if (slicer_start) begin
        busy <= 1'b1;
        issued_all <= 1'b0;
        wait_cycle <= 1'b0;
        point <= FIRST_POINT;
      end else if (issue) begin
        wait_cycle <= 1'b1;
        point <= point + 12'd1;
        issued_all <= point == LAST_POINT;
      end else begin
        wait_cycle <= 1'b0;
        if (busy && issued_all && stage == '0) begin
          busy <= 1'b0;
          slicer_done <= 1'b1;
        end
      end
      wa_ren <= issue ? 4'b0001 << point[1:0] : '0;
      for (int b = 0; b < 4; b++) begin
        wa_raddr[b] <= issue && point[1:0] == 2'(b) ? point[11:2] : '0;
      end
    end
  end

  // Follow the bank of each read to its data
  always_ff @(posedge gclk) begin
    bank[1] <= point[1:0];
    bank[2] <= bank[1];
    bank[3] <= bank[2];
  end

  // Multiply I, then Q, by ib with the rounding constant, in carry-save form
  assign z_part = stage[4] ? z[15:0] : z[31:16];

  fde_booth_mult #(
    .XW(16),
    .YW(16),
    .Y_SIGNED(1'b1),
    .WIDTH(32),
    .ADDEND(32'd8192)
  ) u_mult (
    .x(ib),
    .y(z_part),
    .extra('0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge gclk) begin
    if (stage[3]) begin
      z <= wa_rdata[bank[3]];
    end
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  // Round by 14 and saturate to 12 bits
  assign total = partial_sum + partial_carry;
  assign scaled = total[31:14];
  assign y_next = scaled > 18'sd2047 ? 12'sd2047 : scaled < -18'sd2048 ? -12'sd2048 : scaled[11:0];

  always_ff @(posedge gclk) begin
    if (stage[5]) begin
      y_i <= y_next;
    end
    if (stage[6]) begin
      y_q <= y_next;
    end
  end

  // Choose the odd level, coded as (level - 1) / 2; a value on a threshold goes up
  function automatic logic [2:0] level(logic signed [11:0] y, logic [1:0] constellation);
    case (constellation)
      2'd0: return y < 0 ? 3'b111 : 3'b000;
      2'd1: begin
        if (y >= 12'sd256) begin
          return 3'b001;
        end else if (y >= 12'sd0) begin
          return 3'b000;
        end else if (y >= -12'sd256) begin
          return 3'b111;
        end else begin
          return 3'b110;
        end
      end
      default: begin
        if (y >= 12'sd384) begin
          return 3'b010;
        end else if (y >= 12'sd192) begin
          return 3'b001;
        end else if (y >= 12'sd0) begin
          return 3'b000;
        end else if (y >= -12'sd192) begin
          return 3'b111;
        end else if (y >= -12'sd384) begin
          return 3'b110;
        end else begin
          return 3'b101;
        end
      end
    endcase
  endfunction

  assign level_i = level(y_i, qam);
  assign level_q = level(y_q, qam);

  // Move a 32-QAM corner: the axis of smaller |y| takes 3, Q on a tie
  assign corner = qam == 2'd2 && (level_i == 3'b010 || level_i == 3'b101)
                  && (level_q == 3'b010 || level_q == 3'b101);
  assign mag_i = y_i[11] ? 12'(-y_i) : 12'(y_i);
  assign mag_q = y_q[11] ? 12'(-y_q) : 12'(y_q);
  assign move_i = corner && mag_i < mag_q;
  assign move_q = corner && !(mag_i < mag_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dec_i <= '0;
      dec_q <= '0;
    end else if (stage[7]) begin
      dec_i <= move_i ? (level_i[2] ? 3'b110 : 3'b001) : level_i;
      dec_q <= move_q ? (level_q[2] ? 3'b110 : 3'b001) : level_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= stage[7];
    end
  end

  // Check that a start never meets a slicer at work
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slicer_start && busy));
    end
  end

endmodule
