c0d50fac1ad3236ecea8825a0e81782a10a687761315ef5f502c6bf435e0c315  rgn_path/final/rgn_path.gds
9a9b64be7f8ddb28852053e7d2da5e7a97164127630f7b3497e9f1ce5197365b  rgn_top/final/rgn_top.gds
f02a03b8102cec43f368750f1f502db33f6ef3be2b21fc65f9b9c3dfe61c9e71  rgn_path/final/rgn_path.def
cd9ea2139c39e67c50873220b6da8e5e5bf6e52346aec83de40403aed72a7e0b  rgn_top/final/rgn_top.def
