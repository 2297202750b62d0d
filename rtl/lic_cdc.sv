// Configuration and status crossing

module lic_cdc #(
  parameter int STRIPE_SLOTS = 6
) (
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          apb_clk,
  input  logic                          apb_rst,
  input  logic                          scan_en,

  input  logic                          reg_enable,
  input  logic                          reg_valid,
  input  logic [2:0]                    reg_stripes,
  input  logic [4:0]                    reg_depth,
  input  logic [15:0]                   reg_height,
  input  logic [STRIPE_SLOTS-1:0][12:0] reg_widths,
  output logic                          snap_idle,
  output logic [15:0]                   snap_images,
  output logic [STRIPE_SLOTS-1:0][31:0] snap_bytes,
  output logic [2:0]                    snap_events,

  output logic                          cfg_ok,
  output logic [2:0]                    cfg_stripes,
  output logic [4:0]                    cfg_depth,
  output logic [15:0]                   cfg_height,
  output logic [STRIPE_SLOTS-1:0][12:0] cfg_widths,
  input  logic                          st_idle,
  input  logic [15:0]                   st_images,
  input  logic                          ev_line,
  input  logic                          ev_short,
  input  logic                          ev_drop,
  input  logic [STRIPE_SLOTS-1:0][31:0] st_bytes
);

  // Both directions are toggle handshakes that run continuously. The receiving side requests, and the sending
  // side answers each new request by loading its holding register and toggling the acknowledge. The sending side
  // has no reset, so a holding register changes only in an answer, whichever domain is reset.
  // A reset of the requesting side can leave an old toggle in flight, which may be answered once more. The copy
  // taken then is still whole, because it is taken two to four core cycles after the APB edge that moved the
  // acknowledge or the request, and an APB edge comes only every 5 ns.
  // The status snapshot registers have no reset either. They keep the last copy through an APB reset, so the
  // first copy after it reports the events that the reset met.

  // Configuration, core side
  logic                          config_request;
  logic                          config_acknowledge_synced;
  logic                          config_done;
  logic [1:0]                    config_loads;
  logic                          config_clk;
  logic                          cfg_enable;
  logic                          cfg_valid;

  // Configuration, APB side
  logic                          config_request_synced;
  logic                          config_acknowledge;
  logic                          config_serve;
  logic                          config_hold_clk;
  logic                          config_hold_enable;
  logic                          config_hold_valid;
  logic [2:0]                    config_hold_stripes;
  logic [4:0]                    config_hold_depth;
  logic [15:0]                   config_hold_height;
  logic [STRIPE_SLOTS-1:0][12:0] config_hold_widths;

  // Status, core side
  logic                          status_request_synced;
  logic                          status_acknowledge;
  logic                          status_serve;
  logic                          status_hold_clk;
  logic [2:0]                    events_pending;
  logic [2:0]                    events_seen;
  logic [2:0][1:0]               event_counts;
  logic [2:0][1:0]               events_counted;
  logic [1:0]                    status_serves;
  logic                          status_hold_idle;
  logic [15:0]                   status_hold_images;
  logic [STRIPE_SLOTS-1:0][31:0] status_hold_bytes;
  logic [2:0][1:0]               status_hold_events;
  logic                          status_hold_restarted;

  // Status, APB side
  logic                          status_request;
  logic                          status_acknowledge_synced;
  logic                          status_done;
  logic                          snap_load;
  logic [1:0]                    status_loads;
  logic                          status_loaded;
  logic                          snap_clk;
  logic [2:0][1:0]               snap_counts;
  logic [2:0][1:0]               seen_counts;
  logic                          snap_restarted;

  // Request a configuration snapshot
  lic_sync u_config_acknowledge_sync (
    .clk (core_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_synced)
  );

  assign config_done = ~core_rst & (config_acknowledge_synced == config_request);

  // Count snapshots since core reset
  // The first copy after a core reset can come without an answer, when the acknowledge already equals the reset
  // request, and then holds a set older than the latest writes. The second copy always follows an answer to a
  // request made after the reset, so cfg_ok waits for it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_request <= 1'b0;
      config_loads <= 2'd0;
    end else if (config_done) begin
      config_request <= ~config_request;
      if (!config_loads[1]) begin
        config_loads <= config_loads + 2'd1;
      end
    end
  end

  // Copy the holding register
  lic_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (config_done),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_enable <= config_hold_enable;
    cfg_valid <= config_hold_valid;
    cfg_stripes <= config_hold_stripes;
    cfg_depth <= config_hold_depth;
    cfg_height <= config_hold_height;
    cfg_widths <= config_hold_widths;
  end

  assign cfg_ok = config_loads[1] & cfg_enable & cfg_valid;

  // Answer configuration requests
  lic_sync u_config_request_sync (
    .clk (apb_clk),
    .d   (config_request),
    .q   (config_request_synced)
  );

  assign config_serve = config_request_synced != config_acknowledge;

  always_ff @(posedge apb_clk) begin
    config_acknowledge <= config_request_synced;
  end

  lic_clock_gate u_config_hold_gate (
    .clk       (apb_clk),
    .enable    (config_serve),
    .scan_en   (scan_en),
    .gated_clk (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold_enable <= reg_enable;
    config_hold_valid <= reg_valid;
    config_hold_stripes <= reg_stripes;
    config_hold_depth <= reg_depth;
    config_hold_height <= reg_height;
    config_hold_widths <= reg_widths;
  end

  // Answer status requests
  lic_sync u_status_request_sync (
    .clk (core_clk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  assign status_serve = status_request_synced != status_acknowledge;

  always_ff @(posedge core_clk) begin
    status_acknowledge <= status_request_synced;
  end

  // Count events per answer
  // A count moves by at most one between two answers, and two compared copies are at most three answers apart
  // when APB resets are spaced as the interface specification asks. A burst of events therefore cannot wrap a
  // count back to the value that the APB side compared last.
  assign events_seen = {ev_drop, ev_short, ev_line} | events_pending;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      events_counted[k] = event_counts[k] + {1'b0, events_seen[k]};
    end
  end

  // Mark the first answers after a core reset
  // Counts restart at 0 after a core reset, and the APB side must not take that jump for new events.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      events_pending <= '0;
      event_counts <= '0;
      status_serves <= 2'd0;
    end else if (status_serve) begin
      events_pending <= '0;
      event_counts <= events_counted;
      if (!status_serves[1]) begin
        status_serves <= status_serves + 2'd1;
      end
    end else begin
      events_pending <= events_seen;
    end
  end

  lic_clock_gate u_status_hold_gate (
    .clk       (core_clk),
    .enable    (status_serve),
    .scan_en   (scan_en),
    .gated_clk (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold_idle <= st_idle;
    status_hold_images <= st_images;
    status_hold_bytes <= st_bytes;
    status_hold_events <= events_counted;
    status_hold_restarted <= ~status_serves[1];
  end

  // Request a status snapshot
  lic_sync u_status_acknowledge_sync (
    .clk (apb_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_synced)
  );

  assign status_done = ~apb_rst & (status_acknowledge_synced == status_request);

  // Count handshakes since APB reset
  // The first handshake after an APB reset copies no snapshot, because its acknowledge can be older than the
  // reset and answer no request. The holding register may then hold a set from before the reset, or nothing
  // since power-up. The second handshake copies an answer to a request made after the reset, and its counts
  // are compared with the last copy before the reset.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_request <= 1'b0;
      status_loads <= 2'd0;
      status_loaded <= 1'b0;
    end else begin
      status_loaded <= snap_load;
      if (status_done) begin
        status_request <= ~status_request;
        if (!status_loads[1]) begin
          status_loads <= status_loads + 2'd1;
        end
      end
    end
  end

  assign snap_load = status_done & (status_loads != 2'd0);

  // Copy the holding register
  lic_clock_gate u_snap_gate (
    .clk       (apb_clk),
    .enable    (snap_load),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_idle <= status_hold_idle;
    snap_images <= status_hold_images;
    snap_bytes <= status_hold_bytes;
    snap_counts <= status_hold_events;
    seen_counts <= snap_counts;
  end

  // Carry the restart mark across an APB reset
  // The mark is loaded at every handshake, the first after an APB reset included, and keeps a set value until
  // the second copy after that reset. The answers that an APB reset leaves uncopied can carry the only mark of a
  // core reset, and the comparison with counts from before that core reset must not run.
  always_ff @(posedge apb_clk) begin
    if (status_done) begin
      snap_restarted <= status_hold_restarted | (snap_restarted & ~status_loads[1]);
    end
  end

  // Report new events
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      snap_events[k] = status_loaded & ~snap_restarted & (snap_counts[k] != seen_counts[k]);
    end
  end

endmodule
