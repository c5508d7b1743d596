# Fill arbiter that serves the highest flag first, so a bank's chroma pair is
# requested ahead of its luma block: the order check must fail on it
# lines: 1
s/^    for (int i = 7; i >= 0; i--) begin$/    for (int i = 0; i <= 7; i++) begin/
