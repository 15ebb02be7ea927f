module trp_clock_gate ();
endmodule

module trp_sram_2p ();
endmodule

module trp_sram_2p$1 ();
endmodule

module trp_sram_2p$2 ();
endmodule

module trp_cost ();
endmodule

module trp_cost$1 ();
endmodule

module trp_cost$2 ();
endmodule

module trp_cost$3 ();
endmodule

module trp_cost$4 ();
endmodule

module trp_cost$5 ();
endmodule

module trp_reset_sync ();
endmodule

module trp_sync ();
endmodule

module trp_reset_sync$1 ();
endmodule

module trp_raw_pipe ();
endmodule

module trp_ingress ();
endmodule

module trp_ingress$1 ();
endmodule

module trp_fit ();
  trp_clock_gate u_gate (
  );
endmodule

module trp_calendar ();
  trp_sram_2p u_ram (
  );
endmodule

module trp_object_table__969903cb ();
  trp_sram_2p$1 u_ram_hi (
  );
  trp_sram_2p$1 u_ram_lo (
  );
endmodule

module trp_object_table__dd566040 ();
  trp_sram_2p$1 u_ram_hi (
  );
  trp_sram_2p$2 u_ram_lo (
  );
endmodule

module trp_match ();
endmodule

module trp_valve_drain ();
endmodule

module trp_track_table ();
  trp_sram_2p$1 u_ram_hi (
  );
  trp_sram_2p$1 u_ram_lo (
  );
endmodule

module trp_window ();
  trp_clock_gate u_score_gate (
  );
  trp_clock_gate u_refill_gate (
  );
  trp_cost \g_cost[5].u_cost  (
  );
  trp_cost$1 \g_cost[4].u_cost  (
  );
  trp_cost$2 \g_cost[3].u_cost  (
  );
  trp_cost$3 \g_cost[2].u_cost  (
  );
  trp_cost$4 \g_cost[1].u_cost  (
  );
  trp_cost$5 \g_cost[0].u_cost  (
  );
endmodule

module trp_regs ();
  trp_clock_gate u_config_gate (
  );
endmodule

module trp_axi_bridge ();
endmodule

module sitges_trp ();
  trp_reset_sync u_core_reset (
  );
  trp_sync u_handshake_sync (
  );
  trp_reset_sync$1 u_axi_reset (
  );
  trp_raw_pipe u_raw_pipe (
  );
  trp_ingress u_lower_ingress (
  );
  trp_ingress$1 u_upper_ingress (
  );
  trp_fit u_fit (
  );
  trp_calendar u_calendar (
  );
  trp_object_table__969903cb u_lower_table (
  );
  trp_object_table__dd566040 u_upper_table (
  );
  trp_match u_match (
  );
  trp_valve_drain u_drain (
  );
  trp_track_table u_track_table (
  );
  trp_window u_window (
  );
  trp_regs u_regs (
  );
  trp_axi_bridge u_bridge (
  );
endmodule
