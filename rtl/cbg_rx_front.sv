// Branch receive front end

module cbg_rx_front (
  input  logic clk,
  input  logic rst_n,

  // pin, blanking and the star's own drive (TxEN_N low)
  input  logic rxd,
  input  logic blank,
  input  logic echo,

  // resync window from the decoder
  input  logic resync_enable,

  // relay stream
  output logic rly_stream,
  output logic stream_falling,

  // decoder samples
  output logic sample_value,
  output logic bit_strobe,
  output logic bit_value
);

  localparam logic [3:0] LAST_SAMPLE = 4'(cbg_pkg::SAMPLES_PER_BIT);
  localparam logic [3:0] STROBE_SAMPLE = 4'(cbg_pkg::STROBE_SAMPLE);

  logic       synced;
  logic [3:0] history;
  logic       relay_vote;
  logic [2:0] ones;
  logic       majority;
  logic       value_next;
  logic       resync;
  logic [3:0] sample_count;
  logic [3:0] count_next;

  // Synchronize the pin
  cbg_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rxd),
    .q(synced)
  );

  // Shift the sample history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 4'b1111;
    end else begin
      history <= {history[2:0], synced};
    end
  end

  // Vote the relay stream
  assign relay_vote = (synced & history[0]) | (synced & history[1]) | (history[0] & history[1]);

  // Flag the edge at which rly_stream falls, so the checker can raise rly_ok at the same edge
  assign stream_falling = rly_stream & ~relay_vote & ~blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rly_stream <= 1'b1;
    end else begin
      rly_stream <= relay_vote | blank;
    end
  end

  // Vote five samples for the decoder
  assign ones = 3'(synced) + 3'(history[0]) + 3'(history[1]) + 3'(history[2]) + 3'(history[3]);
  assign majority = (ones >= 3'd3);

  // The decoder's samples are recessive only while the star drives the branch. In the
  // hold-off after that, the decoder reads the line for channel idle and decodes nothing.
  assign value_next = majority | echo;

  // Restart the sample count on a falling edge inside the resync window
  assign resync = resync_enable & sample_value & ~value_next;

  always_comb begin
    if (resync || sample_count == LAST_SAMPLE) begin
      count_next = 4'd1;
    end else begin
      count_next = sample_count + 4'd1;
    end
  end

  // Register the sample and the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_value <= 1'b1;
      sample_count <= 4'd1;
      bit_strobe <= 1'b0;
    end else begin
      sample_value <= value_next;
      sample_count <= count_next;
      bit_strobe <= (count_next == STROBE_SAMPLE);
    end
  end

  assign bit_value = sample_value;

endmodule
