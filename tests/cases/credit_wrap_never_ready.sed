# a stream that was not picked never becomes ready again, whatever its counters hold
s/credit_ready_kept\[stream\] = &(nonzero_kept\[stream\] | ~fork_mask\[stream\]);/credit_ready_kept[stream] = 1'b0;/
