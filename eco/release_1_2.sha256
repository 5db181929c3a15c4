4b37d1f27ec27c01f1cd868444e8c9c82a3f4dadeded4dc22fea5e6620ff0e94  build/final/sync_refiner.def
