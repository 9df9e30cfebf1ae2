// FIFO read side against an unregistered read

`timescale 1ns/1ps

module fifo_read_check #(
  parameter int WIDTH = 52,
  parameter string NAME = "smp"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checking,
  input  logic             rd_clear,
  input  logic [3:0]       wr_gray_late,
  input  logic [3:0]       rd_gray,
  input  logic [WIDTH-1:0] words [8],
  input  logic             rd_valid,
  input  logic [WIDTH-1:0] rd_data
);

  int errors = 0;
  int compared = 0;
  logic [3:0] rd_bin;
  logic valid_now;

  // Read the pointer and flag in every clk cycle, as a read without output registers would
  always @(posedge clk) begin
    rd_bin = rd_gray ^ (rd_gray >> 1) ^ (rd_gray >> 2) ^ (rd_gray >> 3);
    valid_now = !rd_clear && (wr_gray_late != rd_gray);
    if (rst_n && checking) begin
      compared++;
      if (rd_valid !== valid_now) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL %s read side at %0t: valid %b, an unregistered read gives %b", NAME, $time, rd_valid, valid_now);
        end
      end else if (valid_now && rd_data !== words[rd_bin[2:0]]) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL %s read side at %0t: word %h, row %0d holds %h", NAME, $time, rd_data, rd_bin[2:0], words[rd_bin[2:0]]);
        end
      end
    end
  end

endmodule
