// ---------------------------------------------------------------------------
// txs_top.sv - transmit traffic-class scheduler, top level
// ---------------------------------------------------------------------------

module txs_top #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES,
  parameter int ENQ_CREDITS = txs_pkg::ENQ_CREDITS
) (
  input  logic        core_clk,
  input  logic        apb_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] enq_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        mark_valid,
  output logic        mark_ready,
  input  logic [9:0]  mark_dest,
  input  logic [2:0]  mark_class,

  output logic [3:0]  grant_valid,
  output logic [39:0] grant_dest,
  output logic [11:0] grant_class,
  output logic [35:0] grant_bytes,
  input  logic [3:0]  credit_valid,
  input  logic [11:0] credit_class,
  input  logic [11:0] credit_flits,
  output logic        credit_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  localparam int AVAIL_WIDTH = 4 * NUM_CLASSES;

  logic                      core_reset_n;
  logic                      core_reset;
  logic                      apb_reset_n;
  logic                      apb_reset;
  logic [3:0]                engine_reset_n;
  logic                      init_done;

  logic                      enq_lookup_enable;
  logic [7:0]                enq_lookup_addr;
  logic                      enq_lookup_holding;
  logic                      enq_lookup_grant;
  logic [63:0]               enq_lookup_word;
  logic                      mark_lookup_enable;
  logic [7:0]                mark_lookup_addr;
  logic                      mark_lookup_grant;
  logic [63:0]               mark_lookup_word;

  logic [3:0]                enq_dispatch_valid;
  logic [7:0]                enq_dispatch_slot;
  logic [1:0]                enq_dispatch_class;
  logic [9:0]                enq_dispatch_dest;
  logic [3:0]                enq_dispatch_sublinks;
  logic [15:0]               enq_dispatch_bytes;
  logic [3:0]                enq_credit;
  logic                      enq_sent;
  logic                      enq_dropped;

  logic [3:0]                mark_dispatch_valid;
  logic [7:0]                mark_dispatch_slot;
  logic [3:0]                mark_credit;
  logic                      mark_sent;
  logic                      mark_dropped;

  logic [3:0]                nom_valid;
  logic [39:0]               nom_dest;
  logic [7:0]                nom_class;
  logic [35:0]               nom_bytes;
  logic [7:0]                nom_sublink;
  logic [15:0]               nom_mask;
  logic [3:0]                nom_granted;

  logic [3:0]                offer_valid;
  logic [39:0]               offer_dest;
  logic [7:0]                offer_class;
  logic [35:0]               offer_bytes;
  logic [7:0]                offer_sublink;
  logic [15:0]               offer_mask;

  logic [3:0]                match_valid;
  logic [7:0]                match_engine;
  logic [39:0]               match_dest;
  logic [7:0]                match_class;
  logic [35:0]               match_bytes;
  logic [11:0]               match_flits;

  logic [3:0]                take;
  logic [7:0]                take_engine;
  logic [7:0]                take_class;
  logic [11:0]               take_flits;

  logic [AVAIL_WIDTH-1:0]    credit_ok;
  logic [AVAIL_WIDTH-1:0]    credit_plenty;
  logic [12*AVAIL_WIDTH-1:0] credit_count;
  logic                      credit_overflow;
  logic                      credit_class_error;

  logic                      access_start;
  logic                      access_write;
  logic [9:0]                access_addr;
  logic [31:0]               access_wdata;
  logic                      access_done;
  logic [31:0]               access_rdata;
  logic                      access_error;

  logic                      table_write;
  logic                      table_read;
  logic [7:0]                table_addr;
  logic [63:0]               table_wdata;
  logic                      table_done;
  logic [63:0]               table_rdata;

  logic [7:0]                sublink_pref;
  logic [7:0]                mark_class_mask;
  logic [11:0]               credit_limit;

  logic [3:0]                reg_sel;
  logic                      reg_write;
  logic [5:0]                reg_addr;
  logic [31:0]               reg_wdata;
  logic [3:0]                reg_ack;
  logic [127:0]              reg_rdata;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  txs_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_reset_n)
  );

  txs_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_in_n (apb_rst_n),
    .rst_out_n(apb_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign apb_reset  = !apb_reset_n;

  // Boundary copy of the core reset for each engine
  always_ff @(posedge core_clk) begin
    engine_reset_n <= {4{core_reset_n}};
  end

  // ---------------------------------------------------------------------------
  // West and south: intakes and destination table
  // ---------------------------------------------------------------------------

  txs_dest_table u_dest_table (
    .clk               (core_clk),
    .reset             (core_reset),
    .init_done         (init_done),
    .enq_lookup_enable (enq_lookup_enable),
    .enq_lookup_addr   (enq_lookup_addr),
    .enq_lookup_holding(enq_lookup_holding),
    .enq_lookup_grant  (enq_lookup_grant),
    .enq_lookup_word   (enq_lookup_word),
    .mark_lookup_enable(mark_lookup_enable),
    .mark_lookup_addr  (mark_lookup_addr),
    .mark_lookup_grant (mark_lookup_grant),
    .mark_lookup_word  (mark_lookup_word),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata)
  );

  txs_intake #(
    .NUM_CLASSES(NUM_CLASSES),
    .CREDITS    (ENQ_CREDITS)
  ) u_intake (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_record       (enq_data[28:0]),
    .lookup_enable    (enq_lookup_enable),
    .lookup_addr      (enq_lookup_addr),
    .lookup_grant     (enq_lookup_grant),
    .lookup_word      (enq_lookup_word),
    .lookup_holding   (enq_lookup_holding),
    .dispatch_valid   (enq_dispatch_valid),
    .dispatch_slot    (enq_dispatch_slot),
    .dispatch_class   (enq_dispatch_class),
    .dispatch_dest    (enq_dispatch_dest),
    .dispatch_sublinks(enq_dispatch_sublinks),
    .dispatch_bytes   (enq_dispatch_bytes),
    .engine_credit    (enq_credit),
    .sent             (enq_sent),
    .dropped          (enq_dropped)
  );

  txs_mark_intake #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_mark_intake (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .class_mask    (mark_class_mask),
    .mark_valid    (mark_valid),
    .mark_ready    (mark_ready),
    .mark_dest     (mark_dest),
    .mark_class    (mark_class),
    .lookup_enable (mark_lookup_enable),
    .lookup_addr   (mark_lookup_addr),
    .lookup_grant  (mark_lookup_grant),
    .lookup_word   (mark_lookup_word),
    .dispatch_valid(mark_dispatch_valid),
    .dispatch_slot (mark_dispatch_slot),
    .engine_credit (mark_credit),
    .sent          (mark_sent),
    .dropped       (mark_dropped)
  );

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  txs_engine u_engine_0 (
    .core_clk     (core_clk),
    .core_rst_n   (engine_reset_n[0]),
    .enq_valid    (enq_dispatch_valid[0]),
    .enq_slot     (enq_dispatch_slot),
    .enq_class    (enq_dispatch_class),
    .enq_dest     (enq_dispatch_dest),
    .enq_sublinks (enq_dispatch_sublinks),
    .enq_bytes    (enq_dispatch_bytes),
    .enq_credit   (enq_credit[0]),
    .mark_valid   (mark_dispatch_valid[0]),
    .mark_slot    (mark_dispatch_slot),
    .mark_credit  (mark_credit[0]),
    .nom_valid    (nom_valid[0]),
    .nom_dest     (nom_dest[9:0]),
    .nom_class    (nom_class[1:0]),
    .nom_bytes    (nom_bytes[8:0]),
    .nom_sublink  (nom_sublink[1:0]),
    .nom_mask     (nom_mask[3:0]),
    .nom_granted  (nom_granted[0]),
    .sublink_avail(credit_ok),
    .sublink_pref (sublink_pref[1:0]),
    .reg_sel      (reg_sel[0]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[0]),
    .reg_rdata    (reg_rdata[31:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  txs_engine u_engine_1 (
    .core_clk     (core_clk),
    .core_rst_n   (engine_reset_n[1]),
    .enq_valid    (enq_dispatch_valid[1]),
    .enq_slot     (enq_dispatch_slot),
    .enq_class    (enq_dispatch_class),
    .enq_dest     (enq_dispatch_dest),
    .enq_sublinks (enq_dispatch_sublinks),
    .enq_bytes    (enq_dispatch_bytes),
    .enq_credit   (enq_credit[1]),
    .mark_valid   (mark_dispatch_valid[1]),
    .mark_slot    (mark_dispatch_slot),
    .mark_credit  (mark_credit[1]),
    .nom_valid    (nom_valid[1]),
    .nom_dest     (nom_dest[19:10]),
    .nom_class    (nom_class[3:2]),
    .nom_bytes    (nom_bytes[17:9]),
    .nom_sublink  (nom_sublink[3:2]),
    .nom_mask     (nom_mask[7:4]),
    .nom_granted  (nom_granted[1]),
    .sublink_avail(credit_ok),
    .sublink_pref (sublink_pref[3:2]),
    .reg_sel      (reg_sel[1]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[1]),
    .reg_rdata    (reg_rdata[63:32]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  txs_engine u_engine_2 (
    .core_clk     (core_clk),
    .core_rst_n   (engine_reset_n[2]),
    .enq_valid    (enq_dispatch_valid[2]),
    .enq_slot     (enq_dispatch_slot),
    .enq_class    (enq_dispatch_class),
    .enq_dest     (enq_dispatch_dest),
    .enq_sublinks (enq_dispatch_sublinks),
    .enq_bytes    (enq_dispatch_bytes),
    .enq_credit   (enq_credit[2]),
    .mark_valid   (mark_dispatch_valid[2]),
    .mark_slot    (mark_dispatch_slot),
    .mark_credit  (mark_credit[2]),
    .nom_valid    (nom_valid[2]),
    .nom_dest     (nom_dest[29:20]),
    .nom_class    (nom_class[5:4]),
    .nom_bytes    (nom_bytes[26:18]),
    .nom_sublink  (nom_sublink[5:4]),
    .nom_mask     (nom_mask[11:8]),
    .nom_granted  (nom_granted[2]),
    .sublink_avail(credit_ok),
    .sublink_pref (sublink_pref[5:4]),
    .reg_sel      (reg_sel[2]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[2]),
    .reg_rdata    (reg_rdata[95:64]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  txs_engine u_engine_3 (
    .core_clk     (core_clk),
    .core_rst_n   (engine_reset_n[3]),
    .enq_valid    (enq_dispatch_valid[3]),
    .enq_slot     (enq_dispatch_slot),
    .enq_class    (enq_dispatch_class),
    .enq_dest     (enq_dispatch_dest),
    .enq_sublinks (enq_dispatch_sublinks),
    .enq_bytes    (enq_dispatch_bytes),
    .enq_credit   (enq_credit[3]),
    .mark_valid   (mark_dispatch_valid[3]),
    .mark_slot    (mark_dispatch_slot),
    .mark_credit  (mark_credit[3]),
    .nom_valid    (nom_valid[3]),
    .nom_dest     (nom_dest[39:30]),
    .nom_class    (nom_class[7:6]),
    .nom_bytes    (nom_bytes[35:27]),
    .nom_sublink  (nom_sublink[7:6]),
    .nom_mask     (nom_mask[15:12]),
    .nom_granted  (nom_granted[3]),
    .sublink_avail(credit_ok),
    .sublink_pref (sublink_pref[7:6]),
    .reg_sel      (reg_sel[3]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[3]),
    .reg_rdata    (reg_rdata[127:96]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[3:0] = 4'd0;

  // ---------------------------------------------------------------------------
  // East: offers, sublink matching, grants and credit
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < 4; e++) begin : g_offer
    txs_offer_reg #(
      .ENGINE(e)
    ) u_offer_reg (
      .clk          (core_clk),
      .reset        (core_reset),
      .nom_valid    (nom_valid[e]),
      .nom_dest     (nom_dest[10*e+:10]),
      .nom_class    (nom_class[2*e+:2]),
      .nom_bytes    (nom_bytes[9*e+:9]),
      .nom_sublink  (nom_sublink[2*e+:2]),
      .nom_mask     (nom_mask[4*e+:4]),
      .nom_granted  (nom_granted[e]),
      .offer_valid  (offer_valid[e]),
      .offer_dest   (offer_dest[10*e+:10]),
      .offer_class  (offer_class[2*e+:2]),
      .offer_bytes  (offer_bytes[9*e+:9]),
      .offer_sublink(offer_sublink[2*e+:2]),
      .offer_mask   (offer_mask[4*e+:4]),
      .take         (take),
      .take_engine  (take_engine)
    );
  end

  txs_sublink_match #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_sublink_match (
    .clk          (core_clk),
    .reset        (core_reset),
    .offer_valid  (offer_valid),
    .offer_dest   (offer_dest),
    .offer_class  (offer_class),
    .offer_bytes  (offer_bytes),
    .offer_sublink(offer_sublink),
    .offer_mask   (offer_mask),
    .credit_ok    (credit_ok),
    .credit_plenty(credit_plenty),
    .match_valid  (match_valid),
    .match_engine (match_engine),
    .match_dest   (match_dest),
    .match_class  (match_class),
    .match_bytes  (match_bytes),
    .match_flits  (match_flits)
  );

  for (genvar s = 0; s < 4; s++) begin : g_grant
    txs_grant_arb #(
      .NUM_CLASSES(NUM_CLASSES)
    ) u_grant_arb (
      .clk         (core_clk),
      .reset       (core_reset),
      .match_valid (match_valid[s]),
      .match_engine(match_engine[2*s+:2]),
      .match_dest  (match_dest[10*s+:10]),
      .match_class (match_class[2*s+:2]),
      .match_bytes (match_bytes[9*s+:9]),
      .match_flits (match_flits[3*s+:3]),
      .credit_ok   (credit_ok[s*NUM_CLASSES+:NUM_CLASSES]),
      .take        (take[s]),
      .take_engine (take_engine[2*s+:2]),
      .take_class  (take_class[2*s+:2]),
      .take_flits  (take_flits[3*s+:3]),
      .grant_valid (grant_valid[s]),
      .grant_dest  (grant_dest[10*s+:10]),
      .grant_class (grant_class[3*s+:2]),
      .grant_bytes (grant_bytes[9*s+:9])
    );

    assign grant_class[3*s+2] = 1'b0;
  end

  txs_credit #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_credit (
    .clk          (core_clk),
    .reset        (core_reset),
    .init_done    (init_done),
    .credit_valid (credit_valid),
    .credit_class (credit_class),
    .credit_flits (credit_flits),
    .credit_ready (credit_ready),
    .take         (take),
    .take_class   (take_class),
    .take_flits   (take_flits),
    .credit_limit (credit_limit),
    .credit_ok    (credit_ok),
    .credit_plenty(credit_plenty),
    .credit_count (credit_count),
    .overflow     (credit_overflow),
    .class_error  (credit_class_error)
  );

  // ---------------------------------------------------------------------------
  // North: APB bridge and registers
  // ---------------------------------------------------------------------------

  txs_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_reset   (apb_reset),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .init_done   (init_done),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  txs_regs #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_regs (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .sublink_pref      (sublink_pref),
    .mark_class_mask   (mark_class_mask),
    .credit_limit      (credit_limit),
    .credit_count      (credit_count),
    .credit_overflow   (credit_overflow),
    .credit_class_error(credit_class_error),
    .enq_sent          (enq_sent),
    .enq_dropped       (enq_dropped),
    .mark_sent         (mark_sent),
    .mark_dropped      (mark_dropped),
    .grant_valid       (grant_valid),
    .reg_sel           (reg_sel),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

endmodule
