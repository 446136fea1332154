// the neighbour's counter is written before the stream has drained here, against the recovery sequence
+test=link_reset
+early_counter_write
