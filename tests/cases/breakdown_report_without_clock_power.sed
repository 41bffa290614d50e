# Bad input of the power breakdown: report.json loses the figure clock_power_mw
s/^  "clock_power_mw": \([-0-9.e]*\),$/  "clock_power": \1,/
