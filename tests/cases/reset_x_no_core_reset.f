// the core reset is never asserted, so every core register starts unknown and stays so
+core_reset_cycles=0
