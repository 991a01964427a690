# THE 850 MHZ GRADE
# Released as 1.0, with the core clock at 1,176 ps as design.json gives it. It tightens no limit.
