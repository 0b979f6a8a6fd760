# sbvh_builder ECO 2 sign-off limits: the same limits as the released block

include = "signoff/sbvh_builder.limits.toml"
