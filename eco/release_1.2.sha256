e880e6999cdf1cf4efbe2b1400c32f2653a1b9277cd319f7c183ed16988f3610  build/penticton/final/penticton.gds
