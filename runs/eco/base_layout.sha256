5537dfe0a6570dae5c70bf4fc5ef4bb1e703f0f0797e9017bede154fb2ade09f  build/flow/final.def
d76fae2191d346268c1b66381c7dc50daf79d82e57ba1f09e8115fd9fc1bffca  build/flow/final.v
