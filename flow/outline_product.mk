# ============================================================================
# outline_product.mk : outline of the product level jiuhua_rx (5.64 mm2)
# ============================================================================
# Outline fixed at RTL freeze: 3:2 at 52% starting utilization of the frozen
# synthesis, with a margin of 16 sites and 2 rows round the core
export DIE_AREA            = 0 0 2903.04 1942.92
export CORE_AREA           = 7.68 7.56 2895.36 1935.36
export PLAN_OUTLINE        = product
