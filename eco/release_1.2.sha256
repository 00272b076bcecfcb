751e24381512b1e8ebc64dfa5356a2cca300db1b2962532ee3696b5ea72a15f0  build/penticton/final/penticton.gds
