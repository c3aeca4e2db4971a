s/value\[SHIFTED_BITS-1\] ? {1'b1, {(NORMAL_BITS-1){1'b0}}} :/value[SHIFTED_BITS-1] ? {1'b1, {(NORMAL_BITS-2){1'b0}}, 1'b1} :/
