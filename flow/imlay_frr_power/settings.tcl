# Power ECO settings

source flow/imlay_frr_eco/settings.tcl

# Counter RAM clock gates
set ram_gate_master ICGx2_ASAP7_75t_L
set ram_pin_buffer BUFx12f_ASAP7_75t_L

# Chain buffers that each RAM's gates replace, and where the gates sit from the
# last kept chain buffer (0) to the RAM's pin edge (1)
set ram_gate_plan {
  counters0_packets {1 0.50}
  counters0_bytes {1 1.00}
  counters1_packets {1 0.85}
  counters1_bytes {1 0.78}
  counters2_packets {1 0.75}
  counters2_bytes {1 0.51}
  counters3_packets {1 0.68}
  counters3_bytes {1 0.94}
}

# Lead of each RAM clock pin on the top's registers at SS (ps), judged in the flat run
# of the top and the partitions' netlists, as the project's clock report judges it
set ram_lead_range {30 40}
