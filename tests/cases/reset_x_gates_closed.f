// every port enable at 0 and every port gate held closed, so that the gated flops see no edge in reset
+ports_disabled
+gates_closed
