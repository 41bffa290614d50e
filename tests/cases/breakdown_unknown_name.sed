# Bad input of the power breakdown: a placed buffer gets a name that no class rule knows
s/^    - hold3231 /    - mystery3231 /
