311e46383d19a2e572fee61d61b52d5b2ec2f34bbdd1e2af3d7d852c12e1c138  build/penticton/final/penticton.gds
