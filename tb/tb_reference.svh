// Reference-domain driver: the reference timeline and its samples.

  // TIMELINE
  // Reference time at clk_ref edge e is start + (e - origin) * step, and between
  // edges it runs on linearly, which is what the tracking bound is judged against.
  bit [79:0] reference_start = '0;
  bit [47:0] reference_step = 48'd27_487_790_694;
  longint    reference_origin_edge = 0;
  longint    reference_origin_fs = 10_000_007;

  function automatic bit [79:0] reference_at_edge(longint pulse_edge);
    bit signed [127:0] product;
    product = 128'(pulse_edge - reference_origin_edge) * $signed({80'b0, reference_step});
    return reference_start + product[79:0];
  endfunction

  function automatic bit [79:0] reference_at(longint instant_fs);
    bit signed [127:0] product;
    bit signed [127:0] quotient;
    product = 128'(instant_fs - reference_origin_fs) * $signed({80'b0, reference_step});
    quotient = product / 128'sd6_400_000;
    return reference_start + quotient[79:0];
  endfunction

  // Edge 1 is the next rising edge of clk_ref.
  function automatic void reference_restart(bit [79:0] start, bit [47:0] step);
    reference_start = start;
    reference_step = step;
    reference_origin_edge = reference_edge + 1;
    reference_origin_fs = reference_rise_fs + REFERENCE_PERIOD_FS;
  endfunction

  // SCHEDULE
  int     reference_interval = 0;              // clk_ref cycles between pulses, 0 for none
  longint reference_next_pulse = 0;
  int     reference_pulses_left = 0;
  longint reference_extra [$];                 // single pulses at these edges

  // STATE
  bit     reference_assert_request = 1'b0;
  bit     reference_release_request = 1'b0;
  longint reference_fall_edge = -1000;
  longint reference_release_edge = -1000;
  longint reference_last_accept = -1000;
  bit     reference_toggle = 1'b0;
  longint reference_accepted = 0;
  longint reference_lost = 0;
  bit     reference_accept_pending = 1'b0;
  bit [79:0] reference_accept_value;
  longint    reference_accept_cycle = -1;     // capture cycle holding the latest accepting edge

  function automatic void reference_schedule(int interval, int pulses, int first_delay);
    reference_interval = interval;
    reference_pulses_left = pulses;
    reference_next_pulse = reference_edge + 1 + first_delay;
  endfunction

  // PIN
  // The pin may move on either clock's falling edge. It is low at every clk_ref edge after the
  // fall edge, up to and including the release edge.
  function automatic void reference_pin_falls();
    rst_ref_n = 1'b0;
    reference_fall_edge = reference_edge;
    reference_fall_cycle = capture_cycle;
  endfunction

  function automatic void reference_pin_rises();
    rst_ref_n = 1'b1;
    reference_release_edge = reference_edge;
    reference_release_cycle = capture_cycle;
    reference_toggle = 1'b0;
    reference_last_accept = -1000;
  endfunction

  // The synchronizer holds the reference side in reset from the third edge after the fall to the
  // second after the release, so a pulse on the first two edges after the fall is still accepted.
  function automatic bit reference_in_reset(longint pulse_edge);
    if (pulse_edge < reference_fall_edge + 3) return 1'b0;
    return reference_release_edge < reference_fall_edge || pulse_edge <= reference_release_edge + 2;
  endfunction

  always @(negedge clk_ref) begin : reference_engine
    longint next;
    bit pulse;
    next = reference_edge + 1;

    if (reference_assert_request) begin
      reference_pin_falls();
      reference_assert_request = 1'b0;
    end else if (reference_release_request) begin
      reference_pin_rises();
      reference_release_request = 1'b0;
    end

    pulse = 1'b0;
    if (reference_interval > 0 && reference_pulses_left > 0 && next == reference_next_pulse) begin
      pulse = 1'b1;
      reference_pulses_left--;
      reference_next_pulse += reference_interval;
    end
    while (reference_extra.size() > 0 && reference_extra[0] < next) void'(reference_extra.pop_front());
    if (reference_extra.size() > 0 && reference_extra[0] == next) pulse = 1'b1;

    ref_valid = pulse;
    ref_time = reference_at_edge(next);

    if (pulse) begin
      if (!reference_in_reset(next) && next >= reference_last_accept + 4) begin
        reference_last_accept = next;
        reference_toggle = !reference_toggle;
        reference_accepted++;
        reference_accept_pending = 1'b1;
        reference_accept_value = ref_time;
      end
    end
  end

  // The capture cycle that holds the accepting edge decides when the sample
  // arrives. Samples that cross while the capture domain is in reset are lost.
  always @(posedge clk_ref) begin : reference_accept
    delivery_t item;
    if (reference_accept_pending) begin
      reference_accept_pending = 1'b0;
      reference_accept_cycle = capture_cycle;
      if (rst_cap_n && capture_cycle >= capture_zero && !capture_assert_request) begin
        item.arrival = capture_cycle;
        item.value = reference_accept_value;
        deliveries.push_back(item);
        if ($test$plusargs("trace")) $display("TRACE accept at ref edge %0d capture cycle %0d", reference_edge, capture_cycle - capture_zero);
      end else begin
        reference_lost++;
      end
    end
  end
