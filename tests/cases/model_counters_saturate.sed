# Bad input of the model counter check: the tracker counters saturate at 16 bits
s/self\.overruns = (self\.overruns + 1) & MASK16/self.overruns = min(MASK16, self.overruns + 1)/
s/self\.skips = (self\.skips + 1) & MASK16/self.skips = min(MASK16, self.skips + 1)/
