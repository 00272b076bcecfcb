afb69937773b4877407d577f4b439f44735d0b24b26ed9e4d9e147ec702a6181  build/penticton/final/penticton.gds
