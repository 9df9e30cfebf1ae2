// Eight-word link FIFO

module fde_async_fifo #(
  parameter int WIDTH = 52
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_count,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  logic [WIDTH-1:0] words [8];
  logic [3:0] wr_gray;
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray_next;
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_gray_late;
  logic filled;
  logic pop;

  localparam int SLICES = (WIDTH + 12) / 13;

  logic [SLICES-1:0][7:0] rd_select;
  logic [SLICES-1:0][7:0] stay_select;
  logic [SLICES-1:0][7:0] step_select;
  logic [WIDTH-1:0] stay_word;
  logic [WIDTH-1:0] step_word;

  function automatic logic [3:0] gray_to_bin(logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    bin[2] = bin[3] ^ gray[2];
    bin[1] = bin[2] ^ gray[1];
    bin[0] = bin[1] ^ gray[0];
    return bin;
  endfunction

  // Write side
  assign wr_bin = gray_to_bin(wr_gray);
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      words[wr_bin[2:0]] <= wr_data;
    end
  end

  // Bring the read pointer over
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rd_sync
    fde_sync u_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[bit_index]),
      .q(rd_gray_sync[bit_index])
    );
  end

  assign wr_count = wr_bin - gray_to_bin(rd_gray_sync);

  // Bring the write pointer over
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wr_sync
    fde_sync u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[bit_index]),
      .q(wr_gray_sync[bit_index])
    );
  end

  // The write pointer jumps to zero on a link reset, several bits at once.
  // Delay it one more cycle, so rd_clear always masks the jump before the
  // read side can see it.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_late <= '0;
    end else begin
      wr_gray_late <= wr_gray_sync;
    end
  end

  // Read side, first word fall-through from registers. The word and the
  // fill flag for the next cycle are loaded from the synchronized write
  // pointer, a cycle ahead of wr_gray_late, so rd_valid and rd_data match an
  // unregistered read in every cycle and the pop meets only register outputs.
  assign rd_bin = gray_to_bin(rd_gray);
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
  assign rd_valid = ~rd_clear & filled;
  assign pop = rd_pop & rd_valid;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      filled <= 1'b0;
    end else if (rd_clear) begin
      filled <= wr_gray_sync != 4'd0;
    end else if (pop) begin
      filled <= wr_gray_sync != rd_gray_next;
    end else begin
      filled <= wr_gray_sync != rd_gray;
    end
  end

  // Select the read words with a one-hot copy of the read address a slice of
  // 13 bits. The keep attribute stops synthesis from merging the copies.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    (* keep *)
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_select[slice] <= 8'd1;
      end else if (rd_clear) begin
        rd_select[slice] <= 8'd1;
      end else if (pop) begin
        rd_select[slice] <= {rd_select[slice][6:0], rd_select[slice][7]};
      end
    end

    assign stay_select[slice] = rd_clear ? 8'd1 : rd_select[slice];
    assign step_select[slice] = {rd_select[slice][6:0], rd_select[slice][7]};
  end

  // Read the word at the current and at the next address
  always_comb begin
    stay_word = '0;
    step_word = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int row = 0; row < 8; row++) begin
        stay_word[bit_index] = stay_word[bit_index] | (words[row][bit_index] & stay_select[bit_index / 13][row]);
        step_word[bit_index] = step_word[bit_index] | (words[row][bit_index] & step_select[bit_index / 13][row]);
      end
    end
  end

  // Load the next word, with the pop as the only late input
  always_ff @(posedge rd_clk) begin
    rd_data <= pop ? step_word : stay_word;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_gray <= '0;
    end else if (pop) begin
      rd_gray <= rd_gray_next;
    end
  end

  // Check that the ready logic never overfills
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && wr_push && !wr_clear) begin
      assert (wr_count < 4'd8);
    end
  end

endmodule
