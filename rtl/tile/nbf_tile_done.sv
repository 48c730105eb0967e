// Per-bank count of outstanding pairs and the done flags.
module nbf_tile_done
  import nbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              queue_write,   // atom enters the pair queue
  input  logic [SLOTS-1:0]  queue_mask,
  input  logic              match_bank,    // bank of the atom leaving the match stages
  input  logic              match_last,    // end flag leaving the match stages
  input  logic [BANKS-1:0]  retire,        // pair result added into its slot
  input  logic [BANKS-1:0]  bank_write,    // home word written into the bank
  output logic [BANKS-1:0]  done
);

  // The queue and serializer hold at most 33 x 8 pairs of a bank, which
  // leaves room for a force pipeline of over 700 stages.
  localparam int COUNT_W = 10;

  logic              added_valid;
  logic              end_valid;
  logic              event_bank;
  logic [SLOTS-1:0]  added_mask;
  logic [3:0]        added_pairs;

  logic [BANKS-1:0][COUNT_W-1:0]  pending;
  logic [BANKS-1:0]               end_seen;

  // A simulation that starts from random values has rst_n high before the
  // first reset, so the checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      added_valid <= queue_write;
      end_valid <= match_last;
    end
  end

  always_ff @(posedge clk) begin
    event_bank <= match_bank;
    added_mask <= queue_mask;
  end

  always_comb begin
    added_pairs = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      added_pairs += 4'(added_mask[slot]);
    end
  end

  // COUNTS AND FLAGS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic adding;
    logic retiring;
    logic ending;
    logic finished;

    assign adding = added_valid && event_bank == bank;
    assign retiring = retire[bank];
    assign ending = end_valid && event_bank == bank;
    assign finished = end_seen[bank] && pending[bank] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[bank] <= '0;
        end_seen[bank] <= 1'b0;
        done[bank] <= 1'b0;
      end else begin
        pending[bank] <= pending[bank] + (adding ? COUNT_W'(added_pairs) : '0) - COUNT_W'(retiring);

        if (ending) begin
          end_seen[bank] <= 1'b1;
        end else if (finished || bank_write[bank]) begin
          end_seen[bank] <= 1'b0;
        end

        if (bank_write[bank]) begin
          done[bank] <= 1'b0;
        end else if (finished) begin
          done[bank] <= 1'b1;
        end
      end
    end

    // UNDERFLOW CHECK
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && retiring && !adding) begin
        assert (pending[bank] != '0) else $error("pair retired with none outstanding in bank %0d", bank);
      end
    end
  end

endmodule
