411947957f1a27c53026e8cb388b0901f058c420db1ec7ca68a8a0aa456821fa  build/penticton/final/penticton.gds
