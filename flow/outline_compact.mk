# ============================================================================
# outline_compact.mk : outline of the compact level jiuhua_rx_compact
# ============================================================================
# A 3:2 slot of at most 4.42 mm2: 65% starting utilization of the netlist of
# release 1.2, with the product's margin of 16 sites and 2 rows round the
# core (specification, section 12.1)
export DIE_AREA            = 0 0 2572.80 1716.12
export CORE_AREA           = 7.68 7.56 2565.12 1708.56
export PLAN_OUTLINE        = compact
