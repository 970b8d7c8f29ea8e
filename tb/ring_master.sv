// Register ring master

module ring_master
  import gs_tb_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RESPONSE_LIMIT = 64;

  // words to send, each with the first ring cycle at which it may leave
  logic [31:0] send_word [$];
  int          send_cycle [$];
  bit          send_dropped [$];
  int          send_id [$];

  // words expected back from the node
  logic [31:0] expect_word [$];
  bit          expect_data [$];
  int          expect_cycle [$];
  int          expect_id [$];

  logic [31:0] received [int];
  int next_id = 0;
  int reset_edges = 0;
  int words_checked = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  // The node's answer to a word: hop counted down, or the write applied, or the read answered
  function automatic logic [31:0] answer_of(logic [31:0] word, output bit data_known);
    logic [1:0] op;
    logic [5:0] hop;
    op = word[31:30];
    hop = word[29:24];
    data_known = 1;
    if (op == RING_WRITE || op == RING_READ) begin
      if (hop != 0)
        return {op, hop - 6'd1, word[23:0]};
      if (op == RING_WRITE)
        return {RING_ACK, 6'd0, word[23:0]};
      data_known = 0;
      return {RING_RESPONSE, 6'd0, word[23:16], 16'h0000};
    end
    return word;
  endfunction

  function automatic int send(logic [31:0] word, int at_cycle, bit dropped);
    send_word.push_back(word);
    send_cycle.push_back(at_cycle);
    send_dropped.push_back(dropped);
    send_id.push_back(next_id);
    next_id++;
    return next_id - 1;
  endfunction

  function automatic bit idle();
    return send_word.size() == 0 && expect_word.size() == 0;
  endfunction

  always @(negedge clk_ring)
    ring_cycle++;

  always @(posedge clk_ring) begin
    bit data_known;
    logic [31:0] word;

    // outputs while the ring reset is held
    if (!rst_ring_n) begin
      reset_edges++;
      expect_word.delete();
      expect_data.delete();
      expect_cycle.delete();
      expect_id.delete();
      if (reset_edges >= 2 && ring_out_valid !== 1'b0)
        report_error("ring_out_valid high during the ring reset");
    end else begin
      reset_edges = 0;
      if ($isunknown(ring_out_valid))
        report_error("ring_out_valid unknown");
    end

    // words from the node
    if (rst_ring_n && ring_out_valid === 1'b1) begin
      if (expect_word.size() == 0) begin
        report_error($sformatf("unexpected ring word %h", ring_out_data));
      end else begin
        if (expect_cycle[0] != ring_cycle)
          report_error($sformatf("ring word %h left after %0d ring cycles, expected 1",
                                 ring_out_data, ring_cycle - expect_cycle[0] + 1));
        if (ring_out_data[31:16] != expect_word[0][31:16]
            || (expect_data[0] && ring_out_data[15:0] != expect_word[0][15:0]))
          report_error($sformatf("ring word %h, expected %h", ring_out_data, expect_word[0]));
        received[expect_id[0]] = ring_out_data;
        words_checked++;
        void'(expect_word.pop_front());
        void'(expect_data.pop_front());
        void'(expect_cycle.pop_front());
        void'(expect_id.pop_front());
      end
    end

    // words that never came
    while (expect_word.size() > 0 && expect_cycle[0] < ring_cycle) begin
      report_error($sformatf("ring word %h did not come back", expect_word[0]));
      received[expect_id[0]] = 32'hffffffff;
      void'(expect_word.pop_front());
      void'(expect_data.pop_front());
      void'(expect_cycle.pop_front());
      void'(expect_id.pop_front());
    end

    // next word
    if (send_word.size() > 0 && send_cycle[0] <= ring_cycle) begin
      ring_in_valid <= 1;
      ring_in_data <= send_word[0];
      if (send_dropped[0]) begin
        received[send_id[0]] = 32'hffffffff;
      end else begin
        word = answer_of(send_word[0], data_known);
        expect_word.push_back(word);
        expect_data.push_back(data_known);
        expect_cycle.push_back(ring_cycle + 2);
        expect_id.push_back(send_id[0]);
      end
      void'(send_word.pop_front());
      void'(send_cycle.pop_front());
      void'(send_dropped.pop_front());
      void'(send_id.pop_front());
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= '0;
    end
  end

  task automatic wait_word(input int id, output logic [31:0] word);
    int waited;
    waited = 0;
    while (!received.exists(id)) begin
      @(posedge clk_ring);
      waited++;
      if (waited > RESPONSE_LIMIT + 2 * send_word.size()) begin
        report_error($sformatf("no answer to ring word %0d", id));
        received[id] = 32'hffffffff;
      end
    end
    word = received[id];
    received.delete(id);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [31:0] word;
    int id;
    id = send({RING_WRITE, 6'd0, address, value}, 0, 0);
    wait_word(id, word);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [31:0] word;
    int id;
    id = send({RING_READ, 6'd0, address, 16'h0000}, 0, 0);
    wait_word(id, word);
    value = word[15:0];
  endtask

endmodule
