set top_strip 5.0
